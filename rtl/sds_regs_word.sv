// ==========================================================================
// sds_regs_word.sv : configuration word behind its own clock gate
// ==========================================================================

module sds_regs_word #(
  parameter int WIDTH = 16
) (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             test_se,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] q
);

  logic word_clk;

  sds_clkgate u_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (test_se),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      q <= '0;
    end else begin
      q <= data;
    end
  end

endmodule
