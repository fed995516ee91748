// ==========================================================================
// sds_sync2.sv : two-stage level synchronizer
// ==========================================================================

module sds_sync2 #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= RESET_VALUE;
      q       <= RESET_VALUE;
    end else begin
      first_q <= d;
      q       <= first_q;
    end
  end

endmodule
