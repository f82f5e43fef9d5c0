// Purlin-L2 shared constants

package purlin_pkg;

  // Sizes
  // One line buffer per bank brings a bank nearest its cell estimate in trial synthesis.
  localparam int LINE_BUFFERS = 1;
  localparam int BANKS = 8;
  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int TAG_BITS = 33;
  localparam int LINE_ADDR_BITS = 42;
  localparam int BEAT_BITS = 256;
  localparam int ID_BITS = 8;
  localparam int TXN_BITS = 8;
  localparam int WAY_ENTRY_BITS = 46;

  // Credits into and out of a bank
  // Six request and four return credits cover the credit loops (six and four edges), so a bank streams one beat per cycle.
  localparam int REQ_CREDITS = 6;
  localparam int FILL_CREDITS = 2;
  localparam int SNP_CREDITS = 1;
  localparam int RSP_CREDITS = 4;
  localparam int INV_CREDITS = 2;

  // Receive queue depths of the mesh port, granted as credits at link-up
  localparam int RX_FILL_DEPTH = 2;
  localparam int RX_WBACK_DEPTH = 2;
  localparam int RX_SNP_DEPTH = 2;
  localparam int RX_CFG_DEPTH = 1;

  // Core request and response operations
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_PROBE = 2'd2;

  // MESI states
  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_E = 2'd2;
  localparam logic [1:0] STATE_M = 2'd3;

  // Classes toward the mesh
  localparam logic [2:0] TX_REQ = 3'd0;
  localparam logic [2:0] TX_ACK = 3'd1;
  localparam logic [2:0] TX_WB = 3'd2;
  localparam logic [2:0] TX_SRSP = 3'd3;
  localparam logic [2:0] TX_CFG = 3'd4;

  // Classes from the mesh
  localparam logic [2:0] RX_FILL = 3'd0;
  localparam logic [2:0] RX_WBACK = 3'd1;
  localparam logic [2:0] RX_SNP = 3'd2;
  localparam logic [2:0] RX_CFG = 3'd3;

  // Opcodes toward the mesh
  localparam logic [3:0] MSG_READ_SHARED = 4'd0;
  localparam logic [3:0] MSG_READ_UNIQUE = 4'd1;
  localparam logic [3:0] MSG_COMP_ACK = 4'd0;
  localparam logic [3:0] MSG_WRITE_BACK = 4'd0;
  localparam logic [3:0] MSG_SNP_RESP_I = 4'd0;
  localparam logic [3:0] MSG_SNP_RESP_S = 4'd1;
  localparam logic [3:0] MSG_SNP_RESP_DATA_I = 4'd2;
  localparam logic [3:0] MSG_SNP_RESP_DATA_S = 4'd3;
  localparam logic [3:0] MSG_SNP_RESP_WB = 4'd4;
  localparam logic [3:0] MSG_CFG_READ_DATA = 4'd0;
  localparam logic [3:0] MSG_CFG_WRITE_ACK = 4'd1;

  // Opcodes from the mesh
  localparam logic [3:0] MSG_FILL_S = 4'd0;
  localparam logic [3:0] MSG_FILL_E = 4'd1;
  localparam logic [3:0] MSG_WB_ACK = 4'd0;
  localparam logic [3:0] MSG_SNP_SHARED = 4'd0;
  localparam logic [3:0] MSG_SNP_INVALID = 4'd1;
  localparam logic [3:0] MSG_CFG_READ = 4'd0;
  localparam logic [3:0] MSG_CFG_WRITE = 4'd1;

  // Fill input operations of a bank
  localparam logic [1:0] FILL_OP_S = 2'd0;
  localparam logic [1:0] FILL_OP_E = 2'd1;
  localparam logic [1:0] FILL_OP_WB_ACK = 2'd2;

  // Configuration register indexes
  localparam logic [7:0] CFG_ID = 8'h00;
  localparam logic [7:0] CFG_ERR_INJECT = 8'h01;
  localparam logic [7:0] CFG_ERR_COUNT = 8'h02;
  localparam logic [7:0] CFG_ERR_LOG = 8'h03;
  localparam logic [31:0] CFG_ID_VALUE = 32'h504C_3200 + LINE_BUFFERS;

  // Error kinds
  localparam logic [1:0] ERR_TAG_CORRECTED = 2'd0;
  localparam logic [1:0] ERR_TAG_UNCORRECTABLE = 2'd1;
  localparam logic [1:0] ERR_DATA_CORRECTED = 2'd2;
  localparam logic [1:0] ERR_DATA_UNCORRECTABLE = 2'd3;

endpackage
