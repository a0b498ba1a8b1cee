package wcb_pkg;

  // store buffer size, 40 to 64
  localparam int SB_ENTRIES = 40;

  // line index and hot-page bank
  localparam int INDEX_WIDTH = 6;
  localparam int BANK_WIDTH = 2;

  // packer sector
  localparam int SECTOR_SLOTS = 64;
  localparam int HEADER_BEATS = 8;

  // east beat kinds
  localparam logic [1:0] KIND_SINGLE = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_SECTOR = 2'd2;
  localparam logic [1:0] KIND_DEMOTE = 2'd3;

  function automatic logic [BANK_WIDTH-1:0] bank_of(input logic [INDEX_WIDTH-1:0] index);
    return index[1:0] ^ index[3:2] ^ index[5:4];
  endfunction

endpackage
