// ==========================================================================
// core_reset.v : core clock and reset seen by a unit
// ==========================================================================

// Both modules step on the prover's global clock. The unit's clock is free
// apart from starting low, which keeps an edge out of the first step and
// leaves the clock gate latches open. Every run starts in reset, and the
// reset may fall at any step.

// --------------------------------------------------------------------------
// Functional mode
// --------------------------------------------------------------------------

// In functional mode core_rst_n is the output of u_reset_sync, the
// two-stage synchronizer in sds_clkrst. It rises only just after a rising
// clk_core edge, while the clock is still high, and only after two rising
// edges in reset. One edge is assumed here, the weaker condition. An edge
// counts only if the reset was already low in the step before it, because
// a register without reset loads its data from that step.
module core_reset_sync (
  input  clk,
  input  rst_n,
  output first
);

  (* gclk *) reg step;

  reg past_clk;
  reg past_rst_n;
  reg edge_in_reset = 1'b0;

  assign first = $initstate;

  always @(posedge step) begin
    past_clk      <= clk;
    past_rst_n    <= rst_n;
    edge_in_reset <= !rst_n && (edge_in_reset || (clk && !past_clk && !past_rst_n));
  end

  always @* begin
    if (first) begin
      assume (!rst_n);
      assume (!clk);
    end else if (rst_n && !past_rst_n) begin
      assume (clk && past_clk && edge_in_reset);
    end
  end

endmodule

// --------------------------------------------------------------------------
// Reset released at any step
// --------------------------------------------------------------------------

// As in test mode, where core_rst_n is the reset pin itself
module core_reset_free (
  input  clk,
  input  rst_n,
  output first
);

  assign first = $initstate;

  always @* begin
    if (first) begin
      assume (!rst_n);
      assume (!clk);
    end
  end

endmodule
