# Bank floorplan with data macro 5 turned by 90 degrees
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200448 181440 ) ;
COMPONENTS 14 ;
    - g_check\[0\].u_check_ram fakeram7_256x32 + FIXED ( 29808 0 ) N ;
    - g_check\[1\].u_check_ram fakeram7_256x32 + FIXED ( 46538 84240 ) FN ;
    - g_check\[2\].u_check_ram fakeram7_256x32 + FIXED ( 145550 84240 ) N ;
    - g_check\[3\].u_check_ram fakeram7_256x32 + FIXED ( 162280 0 ) FN ;
    - g_data\[0\].u_data_ram fakeram_256x128 + FIXED ( 0 0 ) FN ;
    - g_data\[1\].u_data_ram fakeram_256x128 + FIXED ( 0 84240 ) FN ;
    - g_data\[2\].u_data_ram fakeram_256x128 + FIXED ( 38178 0 ) FN ;
    - g_data\[3\].u_data_ram fakeram_256x128 + FIXED ( 83484 0 ) N ;
    - g_data\[4\].u_data_ram fakeram_256x128 + FIXED ( 100244 0 ) FN ;
    - g_data\[5\].u_data_ram fakeram_256x128 + FIXED ( 145550 0 ) E ;
    - g_data\[6\].u_data_ram fakeram_256x128 + FIXED ( 183728 0 ) N ;
    - g_data\[7\].u_data_ram fakeram_256x128 + FIXED ( 183728 84240 ) N ;
    - g_tag\[0\].u_tag_ram fakeram7_64x256 + FIXED ( 57996 127440 ) FN ;
    - g_tag\[1\].u_tag_ram fakeram7_64x256 + FIXED ( 109202 127440 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -768 ) ( 16 768 )
        + LAYER M6 ( -200432 -768 ) ( -200400 768 )
        + LAYER M6 ( -200432 -768 ) ( 16 768 )
        + LAYER M6 ( -16 -26688 ) ( 16 -25152 )
        + LAYER M6 ( -200432 -26688 ) ( -200400 -25152 )
        + LAYER M6 ( -200432 -26688 ) ( 16 -25152 )
        + LAYER M6 ( -16 -52608 ) ( 16 -51072 )
        + LAYER M6 ( -200432 -52608 ) ( -200400 -51072 )
        + LAYER M6 ( -200432 -52608 ) ( 16 -51072 )
        + LAYER M6 ( -16 -78528 ) ( 16 -76992 )
        + LAYER M6 ( -200432 -78528 ) ( -200400 -76992 )
        + LAYER M6 ( -200432 -78528 ) ( 16 -76992 )
        + LAYER M6 ( -16 -104448 ) ( 16 -102912 )
        + LAYER M6 ( -200432 -104448 ) ( -200400 -102912 )
        + LAYER M6 ( -200432 -104448 ) ( 16 -102912 )
        + LAYER M6 ( -16 -130368 ) ( 16 -128832 )
        + LAYER M6 ( -200432 -130368 ) ( -200400 -128832 )
        + LAYER M6 ( -200432 -130368 ) ( 16 -128832 )
        + LAYER M2 ( -2 17625 ) ( 16 17643 )
        + LAYER M2 ( -2 17085 ) ( 16 17103 )
        + LAYER M2 ( -2 16545 ) ( 16 16563 )
        + LAYER M2 ( -2 16005 ) ( 16 16023 )
        + LAYER M2 ( -2 15465 ) ( 16 15483 )
        + LAYER M2 ( -2 14925 ) ( 16 14943 )
        + LAYER M2 ( -2 14385 ) ( 16 14403 )
        + LAYER M2 ( -2 13845 ) ( 16 13863 )
        + LAYER M2 ( -2 13305 ) ( 16 13323 )
        + LAYER M2 ( -2 12765 ) ( 16 12783 )
        + LAYER M2 ( -2 12225 ) ( 16 12243 )
        + LAYER M2 ( -2 23025 ) ( 16 23043 )
        + LAYER M2 ( -200432 23025 ) ( -200414 23043 )
        + LAYER M2 ( -2 22485 ) ( 16 22503 )
        + LAYER M2 ( -200432 22485 ) ( -200414 22503 )
        + LAYER M2 ( -2 21945 ) ( 16 21963 )
        + LAYER M2 ( -200432 21945 ) ( -200414 21963 )
        + LAYER M2 ( -2 21405 ) ( 16 21423 )
        + LAYER M2 ( -200432 21405 ) ( -200414 21423 )
        + LAYER M2 ( -2 20865 ) ( 16 20883 )
        + LAYER M2 ( -200432 20865 ) ( -200414 20883 )
        + LAYER M2 ( -2 20325 ) ( 16 20343 )
        + LAYER M2 ( -200432 20325 ) ( -200414 20343 )
        + LAYER M2 ( -2 19785 ) ( 16 19803 )
        + LAYER M2 ( -200432 19785 ) ( -200414 19803 )
        + LAYER M2 ( -2 19245 ) ( 16 19263 )
        + LAYER M2 ( -200432 19245 ) ( -200414 19263 )
        + LAYER M2 ( -2 18705 ) ( 16 18723 )
        + LAYER M2 ( -200432 18705 ) ( -200414 18723 )
        + LAYER M2 ( -2 18165 ) ( 16 18183 )
        + LAYER M2 ( -200432 18165 ) ( -200414 18183 )
        + LAYER M2 ( -200432 17625 ) ( -200414 17643 )
        + LAYER M2 ( -200432 17085 ) ( -200414 17103 )
        + LAYER M2 ( -200432 16545 ) ( -200414 16563 )
        + LAYER M2 ( -200432 16005 ) ( -200414 16023 )
        + LAYER M2 ( -200432 15465 ) ( -200414 15483 )
        + LAYER M2 ( -200432 14925 ) ( -200414 14943 )
        + LAYER M2 ( -200432 14385 ) ( -200414 14403 )
        + LAYER M2 ( -200432 13845 ) ( -200414 13863 )
        + LAYER M2 ( -200432 13305 ) ( -200414 13323 )
        + LAYER M2 ( -200432 12765 ) ( -200414 12783 )
        + LAYER M2 ( -200432 12225 ) ( -200414 12243 )
        + LAYER M1 ( -2 17625 ) ( 16 17643 )
        + LAYER M1 ( -2 17085 ) ( 16 17103 )
        + LAYER M1 ( -2 16545 ) ( 16 16563 )
        + LAYER M1 ( -2 16005 ) ( 16 16023 )
        + LAYER M1 ( -2 15465 ) ( 16 15483 )
        + LAYER M1 ( -2 14925 ) ( 16 14943 )
        + LAYER M1 ( -2 14385 ) ( 16 14403 )
        + LAYER M1 ( -2 13845 ) ( 16 13863 )
        + LAYER M1 ( -2 13305 ) ( 16 13323 )
        + LAYER M1 ( -2 12765 ) ( 16 12783 )
        + LAYER M1 ( -2 12225 ) ( 16 12243 )
        + LAYER M1 ( -2 23025 ) ( 16 23043 )
        + LAYER M1 ( -200432 23025 ) ( -200414 23043 )
        + LAYER M1 ( -2 22485 ) ( 16 22503 )
        + LAYER M1 ( -200432 22485 ) ( -200414 22503 )
        + LAYER M1 ( -2 21945 ) ( 16 21963 )
        + LAYER M1 ( -200432 21945 ) ( -200414 21963 )
        + LAYER M1 ( -2 21405 ) ( 16 21423 )
        + LAYER M1 ( -200432 21405 ) ( -200414 21423 )
        + LAYER M1 ( -2 20865 ) ( 16 20883 )
        + LAYER M1 ( -200432 20865 ) ( -200414 20883 )
        + LAYER M1 ( -2 20325 ) ( 16 20343 )
        + LAYER M1 ( -200432 20325 ) ( -200414 20343 )
        + LAYER M1 ( -2 19785 ) ( 16 19803 )
        + LAYER M1 ( -200432 19785 ) ( -200414 19803 )
        + LAYER M1 ( -2 19245 ) ( 16 19263 )
        + LAYER M1 ( -200432 19245 ) ( -200414 19263 )
        + LAYER M1 ( -2 18705 ) ( 16 18723 )
        + LAYER M1 ( -200432 18705 ) ( -200414 18723 )
        + LAYER M1 ( -2 18165 ) ( 16 18183 )
        + LAYER M1 ( -200432 18165 ) ( -200414 18183 )
        + LAYER M1 ( -200432 17625 ) ( -200414 17643 )
        + LAYER M1 ( -200432 17085 ) ( -200414 17103 )
        + LAYER M1 ( -200432 16545 ) ( -200414 16563 )
        + LAYER M1 ( -200432 16005 ) ( -200414 16023 )
        + LAYER M1 ( -200432 15465 ) ( -200414 15483 )
        + LAYER M1 ( -200432 14925 ) ( -200414 14943 )
        + LAYER M1 ( -200432 14385 ) ( -200414 14403 )
        + LAYER M1 ( -200432 13845 ) ( -200414 13863 )
        + LAYER M1 ( -200432 13305 ) ( -200414 13323 )
        + LAYER M1 ( -200432 12765 ) ( -200414 12783 )
        + LAYER M1 ( -200432 12225 ) ( -200414 12243 )
        + FIXED ( 200432 157056 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -16 -768 ) ( 16 768 )
        + LAYER M6 ( -200432 -768 ) ( -200400 768 )
        + LAYER M6 ( -200432 -768 ) ( 16 768 )
        + LAYER M6 ( -16 -26688 ) ( 16 -25152 )
        + LAYER M6 ( -200432 -26688 ) ( -200400 -25152 )
        + LAYER M6 ( -200432 -26688 ) ( 16 -25152 )
        + LAYER M6 ( -16 -52608 ) ( 16 -51072 )
        + LAYER M6 ( -200432 -52608 ) ( -200400 -51072 )
        + LAYER M6 ( -200432 -52608 ) ( 16 -51072 )
        + LAYER M6 ( -16 -78528 ) ( 16 -76992 )
        + LAYER M6 ( -200432 -78528 ) ( -200400 -76992 )
        + LAYER M6 ( -200432 -78528 ) ( 16 -76992 )
        + LAYER M6 ( -16 -104448 ) ( 16 -102912 )
        + LAYER M6 ( -200432 -104448 ) ( -200400 -102912 )
        + LAYER M6 ( -200432 -104448 ) ( 16 -102912 )
        + LAYER M6 ( -16 -130368 ) ( 16 -128832 )
        + LAYER M6 ( -200432 -130368 ) ( -200400 -128832 )
        + LAYER M6 ( -200432 -130368 ) ( 16 -128832 )
        + LAYER M5 ( -392 -153984 ) ( -272 -153960 )
        + LAYER M5 ( -5792 -153984 ) ( -5672 -153960 )
        + LAYER M5 ( -11192 -153984 ) ( -11072 -153960 )
        + LAYER M5 ( -16592 -153984 ) ( -16472 -153960 )
        + LAYER M5 ( -32792 -153984 ) ( -32672 -153960 )
        + LAYER M5 ( -38192 -153984 ) ( -38072 -153960 )
        + LAYER M5 ( -43592 -153984 ) ( -43472 -153960 )
        + LAYER M5 ( -48992 -153984 ) ( -48872 -153960 )
        + LAYER M5 ( -54392 -153984 ) ( -54272 -153960 )
        + LAYER M5 ( -86792 -153984 ) ( -86672 -153960 )
        + LAYER M5 ( -92192 -153984 ) ( -92072 -153960 )
        + LAYER M5 ( -97592 -153984 ) ( -97472 -153960 )
        + LAYER M5 ( -102992 -153984 ) ( -102872 -153960 )
        + LAYER M5 ( -108392 -153984 ) ( -108272 -153960 )
        + LAYER M5 ( -113792 -153984 ) ( -113672 -153960 )
        + LAYER M5 ( -146192 -153984 ) ( -146072 -153960 )
        + LAYER M5 ( -151592 -153984 ) ( -151472 -153960 )
        + LAYER M5 ( -156992 -153984 ) ( -156872 -153960 )
        + LAYER M5 ( -162392 -153984 ) ( -162272 -153960 )
        + LAYER M5 ( -167792 -153984 ) ( -167672 -153960 )
        + LAYER M5 ( -183992 -153984 ) ( -183872 -153960 )
        + LAYER M5 ( -189392 -153984 ) ( -189272 -153960 )
        + LAYER M5 ( -194792 -153984 ) ( -194672 -153960 )
        + LAYER M5 ( -200192 -153984 ) ( -200072 -153960 )
        + LAYER M2 ( -2 20427 ) ( 16 20445 )
        + LAYER M2 ( -2 19887 ) ( 16 19905 )
        + LAYER M2 ( -2 19347 ) ( 16 19365 )
        + LAYER M2 ( -2 18807 ) ( 16 18825 )
        + LAYER M2 ( -2 18267 ) ( 16 18285 )
        + LAYER M2 ( -2 17727 ) ( 16 17745 )
        + LAYER M2 ( -2 17187 ) ( 16 17205 )
        + LAYER M2 ( -2 16647 ) ( 16 16665 )
        + LAYER M2 ( -2 16107 ) ( 16 16125 )
        + LAYER M2 ( -2 15567 ) ( 16 15585 )
        + LAYER M2 ( -2 15027 ) ( 16 15045 )
        + LAYER M2 ( -2 26367 ) ( 16 26385 )
        + LAYER M2 ( -200432 26367 ) ( -200414 26385 )
        + LAYER M2 ( -2 25827 ) ( 16 25845 )
        + LAYER M2 ( -200432 25827 ) ( -200414 25845 )
        + LAYER M2 ( -2 25287 ) ( 16 25305 )
        + LAYER M2 ( -200432 25287 ) ( -200414 25305 )
        + LAYER M2 ( -2 24747 ) ( 16 24765 )
        + LAYER M2 ( -200432 24747 ) ( -200414 24765 )
        + LAYER M2 ( -2 24207 ) ( 16 24225 )
        + LAYER M2 ( -200432 24207 ) ( -200414 24225 )
        + LAYER M2 ( -2 23667 ) ( 16 23685 )
        + LAYER M2 ( -200432 23667 ) ( -200414 23685 )
        + LAYER M2 ( -2 23127 ) ( 16 23145 )
        + LAYER M2 ( -200432 23127 ) ( -200414 23145 )
        + LAYER M2 ( -2 22587 ) ( 16 22605 )
        + LAYER M2 ( -200432 22587 ) ( -200414 22605 )
        + LAYER M2 ( -2 22047 ) ( 16 22065 )
        + LAYER M2 ( -200432 22047 ) ( -200414 22065 )
        + LAYER M2 ( -2 21507 ) ( 16 21525 )
        + LAYER M2 ( -200432 21507 ) ( -200414 21525 )
        + LAYER M2 ( -2 20967 ) ( 16 20985 )
        + LAYER M2 ( -200432 20967 ) ( -200414 20985 )
        + LAYER M2 ( -200432 20427 ) ( -200414 20445 )
        + LAYER M2 ( -200432 19887 ) ( -200414 19905 )
        + LAYER M2 ( -200432 19347 ) ( -200414 19365 )
        + LAYER M2 ( -200432 18807 ) ( -200414 18825 )
        + LAYER M2 ( -200432 18267 ) ( -200414 18285 )
        + LAYER M2 ( -200432 17727 ) ( -200414 17745 )
        + LAYER M2 ( -200432 17187 ) ( -200414 17205 )
        + LAYER M2 ( -200432 16647 ) ( -200414 16665 )
        + LAYER M2 ( -200432 16107 ) ( -200414 16125 )
        + LAYER M2 ( -200432 15567 ) ( -200414 15585 )
        + LAYER M2 ( -200432 15027 ) ( -200414 15045 )
        + LAYER M1 ( -2 20427 ) ( 16 20445 )
        + LAYER M1 ( -2 19887 ) ( 16 19905 )
        + LAYER M1 ( -2 19347 ) ( 16 19365 )
        + LAYER M1 ( -2 18807 ) ( 16 18825 )
        + LAYER M1 ( -2 18267 ) ( 16 18285 )
        + LAYER M1 ( -2 17727 ) ( 16 17745 )
        + LAYER M1 ( -2 17187 ) ( 16 17205 )
        + LAYER M1 ( -2 16647 ) ( 16 16665 )
        + LAYER M1 ( -2 16107 ) ( 16 16125 )
        + LAYER M1 ( -2 15567 ) ( 16 15585 )
        + LAYER M1 ( -2 15027 ) ( 16 15045 )
        + LAYER M1 ( -2 26367 ) ( 16 26385 )
        + LAYER M1 ( -200432 26367 ) ( -200414 26385 )
        + LAYER M1 ( -2 25827 ) ( 16 25845 )
        + LAYER M1 ( -200432 25827 ) ( -200414 25845 )
        + LAYER M1 ( -2 25287 ) ( 16 25305 )
        + LAYER M1 ( -200432 25287 ) ( -200414 25305 )
        + LAYER M1 ( -2 24747 ) ( 16 24765 )
        + LAYER M1 ( -200432 24747 ) ( -200414 24765 )
        + LAYER M1 ( -2 24207 ) ( 16 24225 )
        + LAYER M1 ( -200432 24207 ) ( -200414 24225 )
        + LAYER M1 ( -2 23667 ) ( 16 23685 )
        + LAYER M1 ( -200432 23667 ) ( -200414 23685 )
        + LAYER M1 ( -2 23127 ) ( 16 23145 )
        + LAYER M1 ( -200432 23127 ) ( -200414 23145 )
        + LAYER M1 ( -2 22587 ) ( 16 22605 )
        + LAYER M1 ( -200432 22587 ) ( -200414 22605 )
        + LAYER M1 ( -2 22047 ) ( 16 22065 )
        + LAYER M1 ( -200432 22047 ) ( -200414 22065 )
        + LAYER M1 ( -2 21507 ) ( 16 21525 )
        + LAYER M1 ( -200432 21507 ) ( -200414 21525 )
        + LAYER M1 ( -2 20967 ) ( 16 20985 )
        + LAYER M1 ( -200432 20967 ) ( -200414 20985 )
        + LAYER M1 ( -200432 20427 ) ( -200414 20445 )
        + LAYER M1 ( -200432 19887 ) ( -200414 19905 )
        + LAYER M1 ( -200432 19347 ) ( -200414 19365 )
        + LAYER M1 ( -200432 18807 ) ( -200414 18825 )
        + LAYER M1 ( -200432 18267 ) ( -200414 18285 )
        + LAYER M1 ( -200432 17727 ) ( -200414 17745 )
        + LAYER M1 ( -200432 17187 ) ( -200414 17205 )
        + LAYER M1 ( -200432 16647 ) ( -200414 16665 )
        + LAYER M1 ( -200432 16107 ) ( -200414 16125 )
        + LAYER M1 ( -200432 15567 ) ( -200414 15585 )
        + LAYER M1 ( -200432 15027 ) ( -200414 15045 )
        + FIXED ( 200432 153984 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 96780 181200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 95484 181200 ) N ;
END PINS
BLOCKAGES 21 ;
    - LAYER M6 RECT ( 0 8640 ) ( 200448 17280 ) ;
    - LAYER M6 RECT ( 0 34560 ) ( 200448 43200 ) ;
    - LAYER M6 RECT ( 0 60480 ) ( 200448 69120 ) ;
    - LAYER M6 RECT ( 0 86400 ) ( 200448 95040 ) ;
    - LAYER M6 RECT ( 0 112320 ) ( 200448 120960 ) ;
    - LAYER M6 RECT ( 0 138240 ) ( 200448 146880 ) ;
    - LAYER M6 RECT ( 0 164160 ) ( 200448 172800 ) ;
    - PLACEMENT + SOFT RECT ( 17800 0 ) ( 21040 84000 ) ;
    - PLACEMENT + SOFT RECT ( 17800 84240 ) ( 21040 168240 ) ;
    - PLACEMENT + SOFT RECT ( 25488 0 ) ( 28728 42000 ) ;
    - PLACEMENT + SOFT RECT ( 55978 0 ) ( 59218 84000 ) ;
    - PLACEMENT + SOFT RECT ( 55978 84240 ) ( 59218 126240 ) ;
    - PLACEMENT + SOFT RECT ( 79164 0 ) ( 82404 84000 ) ;
    - PLACEMENT + SOFT RECT ( 92326 127440 ) ( 95566 174240 ) ;
    - PLACEMENT + SOFT RECT ( 104882 127440 ) ( 108122 174240 ) ;
    - PLACEMENT + SOFT RECT ( 118044 0 ) ( 121284 84000 ) ;
    - PLACEMENT + SOFT RECT ( 141230 0 ) ( 144470 84000 ) ;
    - PLACEMENT + SOFT RECT ( 141230 84240 ) ( 144470 126240 ) ;
    - PLACEMENT + SOFT RECT ( 171720 0 ) ( 174960 42000 ) ;
    - PLACEMENT + SOFT RECT ( 179408 0 ) ( 182648 84000 ) ;
    - PLACEMENT + SOFT RECT ( 179408 84240 ) ( 182648 168240 ) ;
END BLOCKAGES
END DESIGN
