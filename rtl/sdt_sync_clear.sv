// Two-stage synchronizer whose first stage also takes an asynchronous clear from another domain.
module sdt_sync_clear #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // The clear reaches the first stage alone, so that even a short pulse is
  // caught while q still changes only at clock edges.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= RESET_VALUE;
    end else begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
