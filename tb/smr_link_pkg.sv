`timescale 1ns/1ps
// Link constants and frame helpers for the testbench
package smr_link_pkg;

  localparam logic [31:0] MARKER_LO = 32'h5A0F_C3A5;
  localparam logic [31:0] MARKER_HI = 32'hA5F0_F03C;

  localparam logic [3:0] TYPE_IDLE     = 4'd0;
  localparam logic [3:0] TYPE_REQUEST  = 4'd1;
  localparam logic [3:0] TYPE_RESPONSE = 4'd2;
  localparam logic [3:0] TYPE_CONTROL  = 4'd3;

  localparam logic [3:0] CODE_NAK         = 4'd1;
  localparam logic [3:0] CODE_RESTART     = 4'd2;
  localparam logic [3:0] CODE_RESTART_ACK = 4'd3;

  localparam logic [3:0] STATUS_OK          = 4'd0;
  localparam logic [3:0] STATUS_OUT_OF_RANGE = 4'd1;
  localparam logic [3:0] STATUS_RESERVED_OP = 4'd8;
  localparam logic [3:0] STATUS_UNKNOWN     = 4'd9;

  // ring status codes
  localparam int RING_OK            = 0;
  localparam int RING_CORE_IN_RESET = 1;
  localparam int RING_BAD_ADDRESS   = 2;
  localparam int RING_REFUSED       = 3;
  localparam int RING_BAD_COMMAND   = 4;

  // register map
  localparam logic [7:0] REG_CTRL            = 8'h00;
  localparam logic [7:0] REG_LATENCY         = 8'h01;
  localparam logic [7:0] REG_LANE_ORDER      = 8'h02;
  localparam logic [7:0] REG_PACE            = 8'h03;
  localparam logic [7:0] REG_MARKER_INTERVAL = 8'h04;
  localparam logic [7:0] REG_STATUS          = 8'h05;
  localparam logic [7:0] REG_CRC_ERRORS      = 8'h10;
  localparam logic [7:0] REG_SEQ_ERRORS      = 8'h11;
  localparam logic [7:0] REG_NAKS_SENT       = 8'h12;
  localparam logic [7:0] REG_NAKS_RECEIVED   = 8'h13;
  localparam logic [7:0] REG_REPLAYS         = 8'h14;
  localparam logic [7:0] REG_LOCKED_WRITES   = 8'h15;
  localparam logic [7:0] REG_ALIGN_LOSSES    = 8'h16;
  localparam logic [7:0] REG_RESP_TIMEOUTS   = 8'h17;
  localparam logic [7:0] REG_LANE_OVERFLOWS  = 8'h18;

  function automatic logic [255:0] marker_frame();
    return {{4{MARKER_HI}}, {4{MARKER_LO}}};
  endfunction

  // CRC-16, polynomial 0x1021, initial 0xFFFF, MSB first
  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[15] ^ bit_in;
    crc_step = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

  function automatic logic [15:0] frame_crc(input logic [239:0] body);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 239; i >= 0; i--) crc = crc_step(crc, body[i]);
    return crc;
  endfunction

  function automatic logic [255:0] seal(input logic [255:0] frame);
    seal = frame;
    seal[255:240] = frame_crc(frame[239:0]);
  endfunction

  function automatic bit crc_good(input logic [255:0] frame);
    return frame[255:240] == frame_crc(frame[239:0]);
  endfunction

  // check value of CRC-16/CCITT-FALSE over "123456789" is 0x29B1
  function automatic bit crc_self_test();
    logic [71:0] text;
    logic [15:0] crc;
    text = "123456789";
    crc = 16'hFFFF;
    for (int i = 71; i >= 0; i--) crc = crc_step(crc, text[i]);
    return crc == 16'h29B1;
  endfunction

  function automatic logic [255:0] control_frame(input logic [3:0] code, input logic [7:0] sequence_number);
    logic [255:0] frame;
    frame = '0;
    frame[239:236] = TYPE_CONTROL;
    frame[227:224] = code;
    frame[223:216] = sequence_number;
    return seal(frame);
  endfunction

  function automatic logic [255:0] idle_frame();
    return seal(256'd0);
  endfunction

  // logical lane L travels on physical lane order[2L+1:2L]
  function automatic logic [127:0] lanes_to_physical(input logic [127:0] beat, input logic [7:0] order);
    for (int lane = 0; lane < 4; lane++) lanes_to_physical[32*order[2*lane+:2] +: 32] = beat[32*lane +: 32];
  endfunction

  function automatic logic [127:0] lanes_to_logical(input logic [127:0] beat, input logic [7:0] order);
    for (int lane = 0; lane < 4; lane++) lanes_to_logical[32*lane +: 32] = beat[32*order[2*lane+:2] +: 32];
  endfunction

endpackage
