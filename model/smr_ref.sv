`timescale 1ns/1ps
// Reference model of the memory behind the link and of the error counters
package smr_ref;

  typedef struct {
    logic [1:0]  op;
    logic [21:0] address;
    logic [63:0] data;
  } command_t;

  typedef struct {
    logic [3:0]  status;
    logic [63:0] data;
    bit          data_known;
  } response_t;

  class smr_ref_model;

    // sparse device memory, zero at reset
    logic [63:0] memory [logic [21:0]];
    bit          unknown [logic [21:0]];

    command_t    issued [logic [15:0]];

    function void issue(logic [15:0] tag, logic [1:0] op, logic [21:0] address, logic [63:0] data);
      command_t command;
      command.op = op;
      command.address = address;
      command.data = data;
      issued[tag] = command;
    endfunction

    function bit is_issued(logic [15:0] tag);
      return issued.exists(tag);
    endfunction

    function logic [63:0] stored(logic [21:0] address);
      return memory.exists(address) ? memory[address] : 64'd0;
    endfunction

    // A command whose outcome is not known may have changed its word, so that word
    // is no longer predicted until a write sets it again.
    function void forget(logic [15:0] tag);
      command_t command;
      command = issued[tag];
      if (command.op == 2'd1 || command.op == 2'd2) unknown[command.address] = 1'b1;
      issued.delete(tag);
    endfunction

    // Expected results are computed when a tag is answered. Commands to one address
    // share a bank, whose order is kept, so this is the issue order for every address.
    function response_t respond(logic [15:0] tag);
      command_t  command;
      response_t response;
      logic [63:0] old_value;
      command = issued[tag];
      issued.delete(tag);
      response.status = 4'd0;
      response.data = 64'd0;
      response.data_known = 1'b1;

      if (command.op == 2'd3) begin
        response.status = 4'd8;
        return response;
      end
      if (command.address[21:20] == 2'b11) begin
        response.status = 4'd1;
        return response;
      end

      old_value = stored(command.address);
      case (command.op)
        2'd0: begin
          response.data = old_value;
          response.data_known = !unknown.exists(command.address);
        end
        2'd1: begin
          memory[command.address] = command.data;
          if (unknown.exists(command.address)) unknown.delete(command.address);
        end
        default: begin
          response.data = old_value;
          response.data_known = !unknown.exists(command.address);
          memory[command.address] = old_value + command.data;
        end
      endcase
      return response;
    endfunction

    // an UNKNOWN answer or a discard leaves the outcome open
    function void answered_unknown(logic [15:0] tag);
      forget(tag);
    endfunction

  endclass

  typedef class smr_ref_counter;

  // CTRL: [0] link_enable, [1] counters_hold, both reset by the core reset
  class smr_ref_ctrl;

    bit link_enable = 1'b1;
    bit counters_hold = 1'b0;

    function logic [31:0] value();
      return {30'd0, counters_hold, link_enable};
    endfunction

    // A write sets both bits. The hold takes effect in the cycle after the write's access
    // cycle, so an event in the access cycle is counted, or not, before this is called.
    function void write(logic [31:0] data);
      link_enable = data[0];
      counters_hold = data[1];
    endfunction

    function void reset();
      link_enable = 1'b1;
      counters_hold = 1'b0;
    endfunction

    // An event and a CTRL write, the write's access cycle given in cycles after the event's
    function void write_near_event(logic [31:0] data, int write_after_event, smr_ref_counter counter);
      if (write_after_event >= 0) begin
        counter.count();
        write(data);
      end else begin
        write(data);
        counter.count();
      end
    endfunction

  endclass

  // One error counter of the register file: 16 bits, stops at 0xFFFF, cleared by a write.
  // A clear in the cycle of a counted event leaves 1. While CTRL holds the counters an event
  // is lost, and a clear leaves 0 whatever the cycle brings.
  class smr_ref_counter;

    int unsigned value = 0;
    smr_ref_ctrl ctrl;

    function new(smr_ref_ctrl ctrl = null);
      this.ctrl = ctrl;
    endfunction

    function bit held();
      return ctrl != null && ctrl.counters_hold;
    endfunction

    function void count();
      if (!held() && value != 16'hFFFF) value++;
    endfunction

    function void clear(bit with_event);
      value = (with_event && !held()) ? 1 : 0;
    endfunction

    function void reset();
      value = 0;
    endfunction

  endclass

endpackage
