`timescale 1ns/1ps

package espoo_tex_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] CTRL_ADDRESS      = 12'h000;
  localparam logic [11:0] CMD_ADDRESS       = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS    = 12'h008;
  localparam logic [11:0] L0_HITS_ADDRESS   = 12'h010;
  localparam logic [11:0] L1_HITS_ADDRESS   = 12'h014;
  localparam logic [11:0] L1_MISSES_ADDRESS = 12'h018;
  localparam logic [11:0] REQUESTS_ADDRESS  = 12'h01C;

  localparam logic [31:0] CTRL_ENABLE       = 32'h1;
  localparam logic [31:0] CTRL_L0_ENABLE    = 32'h2;
  localparam logic [31:0] CTRL_COUNT_ENABLE = 32'h4;
  localparam logic [31:0] CTRL_RESET_VALUE  = 32'h7;
  localparam logic [31:0] CMD_INVALIDATE    = 32'h1;
  localparam logic [31:0] CMD_CLEAR         = 32'h2;
  localparam logic [31:0] STATUS_BUSY       = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
  localparam logic [31:0] STATUS_SATURATED  = 32'h4;

  // AHB CODES
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE    = 3'b000;
  localparam logic [2:0] SIZE_HALF    = 3'b001;
  localparam logic [2:0] SIZE_WORD    = 3'b010;
  localparam logic [2:0] SIZE_DOUBLE  = 3'b011;
  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_ANY     = -1;

  // LIMITS AND SIZES
  localparam int L0_HIT_LIMIT        = 4;
  localparam int L1_HIT_LIMIT        = 12;
  localparam int ROB_ENTRIES         = 64;
  localparam int L0_ENTRIES          = 12;
  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam logic [31:0] SATURATED_COUNT = 32'hFFFF_FFFF;

  // CASE RECORDS
  localparam logic [7:0] CASE_END      = 8'h00;
  localparam logic [7:0] CASE_REQUEST  = 8'h01;
  localparam logic [7:0] CASE_CTRL     = 8'h02;
  localparam logic [7:0] CASE_COMMAND  = 8'h03;
  localparam logic [7:0] CASE_COUNTERS = 8'h04;
  localparam logic [7:0] FLAG_MISS     = 8'h01;
  localparam logic [7:0] FLAG_L0_HIT   = 8'h02;
  localparam int CASE_WIDTH = 200;

  // TEXEL DATA
  // The L2 content of a quad is a hash of its line and position, so any quad
  // returned from the wrong line, sector, half or refill is seen at once.
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value >> 16);
    mixed = mixed * 32'h7FEB352D;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846CA68B;
    mixed = mixed ^ (mixed >> 16);
    return mixed;
  endfunction

  function automatic logic [127:0] quad_data(logic [39:0] line, logic [2:0] quad);
    logic [127:0] data;
    logic [31:0]  seed;
    for (int word = 0; word < 4; word++) begin
      seed = {19'd0, 2'(word), quad, line[39:32]};
      data[32*word +: 32] = mix32(line[31:0] ^ mix32(seed ^ 32'h9E3779B9));
    end
    return data;
  endfunction

  function automatic logic [255:0] sector_data(logic [39:0] line, logic [1:0] sector);
    return {quad_data(line, {sector, 1'b1}), quad_data(line, {sector, 1'b0})};
  endfunction

  // ADDRESSES
  function automatic logic [39:0] make_line(int bank, int set, logic [33:0] tag);
    return {tag, 4'(set), 2'(bank)};
  endfunction

  function automatic int line_bank(logic [39:0] line);
    return int'(line[1:0]);
  endfunction

  function automatic int line_set(logic [39:0] line);
    return int'(line[5:2]);
  endfunction

  // RANDOM NUMBERS
  // A small xorshift generator of our own keeps the stimulus equal in every simulator.
  function automatic int unsigned random_step(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

endpackage
