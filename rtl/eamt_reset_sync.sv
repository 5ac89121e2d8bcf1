module eamt_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic active
);

  logic sync1;
  logic sync2;
  logic released;
  logic stage1;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync1 <= 1'b0;
      sync2 <= 1'b0;
    end else begin
      sync1 <= 1'b1;
      sync2 <= sync1;
    end
  end

  // the tester drives the reset directly in test mode
  assign released = test_mode ? reset_in_n : sync2;

  // ordinary flops, so every user of the reset changes on one edge
  always_ff @(posedge clk) begin
    stage1 <= released;
    reset_out_n <= stage1;
  end

  // Low from the fall of reset_in_n until reset_out_n is released, so that a
  // port can stop answering before the internal reset arrives two edges later.
  // In test mode it falls at the first edge, with stage1.
  assign active = (test_mode || sync2) && stage1 && reset_out_n;

endmodule
