// Local core reset

module ha_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic local_rst_n
);

  // Register the reset next to its unit
  // Each unit gets a copy of its own, so that no reset net crosses the strip
  // in one cycle. The copies must not be merged by synthesis, which the keep
  // on the process prevents, where a keep on the signal alone does not.
  logic stage_n;

  (* keep *)
  always_ff @(posedge clk) begin
    stage_n <= rst_n;
  end

  // Follow the pin in test mode
  assign local_rst_n = test_mode ? rst_n : stage_n;

endmodule
