// Core reset that asserts and releases at clock edges, for the registers that steer SRAM ports.
module sdt_reset_clocked (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_held,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The input asserts at any instant, so its assertion passes two stages.
  // These stages have no reset, because a reset would bring the asynchronous
  // assertion straight back to the SRAM ports.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // The other registers take the input held low until the first stage has
  // taken it, so that even a pulse between two edges leaves one edge at
  // which both resets are asserted.
  assign rst_n_held = test_mode ? rst_n_in : rst_n_in & stage1;
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
