// Link frame constants and the frame CRC
package smr_pkg;

  // frame types, bits [239:236]
  localparam logic [3:0] TYPE_IDLE     = 4'd0;
  localparam logic [3:0] TYPE_REQUEST  = 4'd1;
  localparam logic [3:0] TYPE_RESPONSE = 4'd2;
  localparam logic [3:0] TYPE_CONTROL  = 4'd3;

  // link-control codes, bits [227:224]
  localparam logic [3:0] CONTROL_NAK         = 4'd1;
  localparam logic [3:0] CONTROL_RESTART     = 4'd2;
  localparam logic [3:0] CONTROL_RESTART_ACK = 4'd3;

  // alignment marker words, beat 0 and beat 1 of every lane
  localparam logic [31:0] MARKER_LO = 32'h5A0F_C3A5;
  localparam logic [31:0] MARKER_HI = 32'hA5F0_F03C;
  localparam logic [63:0] MARKER_WORD = {MARKER_HI, MARKER_LO};

  // response status codes
  localparam logic [3:0] STATUS_OK          = 4'd0;
  localparam logic [3:0] STATUS_RESERVED_OP = 4'd8;
  localparam logic [3:0] STATUS_UNKNOWN     = 4'd9;

  // request ops
  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_ADD      = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // CRC-16, polynomial 0x1021, initial 0xFFFF, over bits 239 down to 0
  function automatic logic [15:0] frame_crc(input logic [239:0] body);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 239; i >= 0; i--) begin
      feedback = crc[15] ^ body[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

endpackage
