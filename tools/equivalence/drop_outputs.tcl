# Outputs taken off a netlist's top module

# The scan outputs are stitched in layout, so they leave the comparison: each named
# output becomes an inner wire of the first module, and its drivers stay
lassign $argv source target
set names [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach name $names {
    if {![regsub "(\[(,\\s\])$name\\s*,\\s*" $header {\1} header] && ![regsub ",\\s*$name\\s*\\)" $header ")" header]} {
        puts stderr "drop_outputs: $name is not a port of the first module in $source"
        exit 1
    }
    if {![regsub "(\\n\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$name\\s*;)" $body {\1wire\2} body]} {
        puts stderr "drop_outputs: no output declaration of $name in $source"
        exit 1
    }
    puts "drop_outputs: $name is now an inner wire"
}

set channel [open $target w]
puts -nonewline $channel "$header$body"
close $channel
