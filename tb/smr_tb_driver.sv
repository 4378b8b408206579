`timescale 1ns/1ps
// Request driver: random commands under valid/ready
module smr_tb_driver (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        req_ready,
  output logic        req_valid,
  output logic [1:0]  req_op,
  output logic [15:0] req_tag,
  output logic [21:0] req_addr,
  output logic [63:0] req_data
);

  // settings
  bit          enable = 1'b0;
  int          valid_percent = 100;
  int          write_percent = 30;
  int          add_percent = 30;
  int          reserved_percent = 0;
  int          out_of_range_percent = 0;
  int          marker_percent = 0;
  int          rows = 16;

  int          accepted = 0;
  logic [15:0] next_tag = 16'd0;

  // rising edges since core_rst_n rose, and the first offer and transfer after it
  int          edges_since_release = 0;
  int          first_offer_edge = -1;
  int          first_take_edge = -1;
  logic [15:0] first_tag;

  function automatic logic [103:0] new_command();
    logic [1:0]  op;
    logic [21:0] address;
    logic [63:0] data;
    int          pick;
    pick = $urandom_range(99);
    if (pick < reserved_percent) op = 2'd3;
    else if (pick < reserved_percent + write_percent) op = 2'd1;
    else if (pick < reserved_percent + write_percent + add_percent) op = 2'd2;
    else op = 2'd0;
    address[3:0] = 4'($urandom_range(15));
    address[19:4] = 16'($urandom_range(rows - 1));
    address[21:20] = ($urandom_range(99) < out_of_range_percent) ? 2'b11 : 2'($urandom_range(2));
    data = {$urandom(), $urandom()};
    if (op == 2'd2) data = {56'd0, 8'($urandom())};
    if (op == 2'd1 && $urandom_range(99) < marker_percent) data = {smr_link_pkg::MARKER_LO, 32'($urandom())};
    next_tag = next_tag + 16'd1;
    return {op, next_tag - 16'd1, address, data};
  endfunction

  // The handshake is judged at the rising edge and the next command is driven at the
  // falling edge, so no input changes in the time step of the edge that samples it.
  // The core reset is released after the fourth rising edge that follows the rise of
  // core_rst_n, so the first command after a reset is offered in the cycle after that edge.
  initial begin
    bit take;
    req_valid = 1'b0;
    req_op = '0;
    req_tag = '0;
    req_addr = '0;
    req_data = '0;
    forever begin
      @(posedge core_clk);
      take = req_valid === 1'b1 && req_ready === 1'b1;
      if (take) accepted++;
      if (core_rst_n !== 1'b1) begin
        edges_since_release = 0;
        first_offer_edge = -1;
        first_take_edge = -1;
      end else begin
        if (edges_since_release < 1000000) edges_since_release++;
        if (take && first_take_edge < 0) first_take_edge = edges_since_release;
      end

      @(negedge core_clk);
      if (core_rst_n !== 1'b1) begin
        req_valid = 1'b0;
      end else if (edges_since_release >= 4 && (!req_valid || take)) begin
        if (enable && $urandom_range(99) < valid_percent) begin
          {req_op, req_tag, req_addr, req_data} = new_command();
          req_valid = 1'b1;
          if (first_offer_edge < 0) begin
            first_offer_edge = edges_since_release;
            first_tag = req_tag;
          end
        end else begin
          req_valid = 1'b0;
        end
      end
    end
  end

endmodule
