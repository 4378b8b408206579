// Replay buffer: request frame S at address S, one bank per physical lane
module smr_replay (
  input  logic         core_clk,
  input  logic         replay_enable,
  input  logic         replay_write,
  input  logic [7:0]   replay_address,
  input  logic [255:0] replay_write_frame,
  output logic [255:0] replay_read_frame
);

  // bank N holds lane N's {beat 1 word, beat 0 word}
  for (genvar lane = 0; lane < 4; lane++) begin : g_bank
    logic [63:0] read_word;

    smr_sram_ram256 u_bank (
      .clk(core_clk),
      .enable(replay_enable),
      .write(replay_write),
      .addr(replay_address),
      .wdata({replay_write_frame[128 + 32*lane +: 32], replay_write_frame[32*lane +: 32]}),
      .rdata(read_word)
    );

    assign replay_read_frame[128 + 32*lane +: 32] = read_word[63:32];
    assign replay_read_frame[32*lane +: 32] = read_word[31:0];
  end

endmodule
