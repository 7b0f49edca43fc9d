// ============================================================================
// disp_pll_model.sv    Behavioural model of the display PLL
// ============================================================================

`timescale 1ns/1ps

// Testbench control. While hold_unlocked is 1 the lock detector is held
// clear with enable still 1, and lock returns 64 reference cycles after it
// is released. The output clock runs on at its setting.
package disp_pll_control;
  bit hold_unlocked;
endpackage

module disp_pll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [5:0] refdiv,
  input  logic [7:0] fbdiv,
  input  logic [3:0] outdiv,
  output logic       clk_out,
  output logic       lock
);

  localparam int LOCK_CYCLES = 64;

  realtime ref_edge;
  realtime ref_period;
  realtime half_period;
  logic    ref_seen;
  logic    clk_raw;
  logic    locked;
  logic    enable_before;
  int      lock_count;
  logic    settings_valid;

  // Power-up state
  initial begin
    ref_edge      = 0.0;
    ref_period    = 0.0;
    ref_seen      = 1'b0;
    clk_raw       = 1'b0;
    locked        = 1'b0;
    enable_before = 1'b0;
    lock_count    = 0;
  end

  assign settings_valid = (refdiv != 6'd0) && (fbdiv != 8'd0) && (outdiv != 4'd0);

  // Reference period
  always @(posedge ref_clk) begin
    if (ref_seen) begin
      ref_period <= $realtime - ref_edge;
    end
    ref_edge <= $realtime;
    ref_seen <= 1'b1;
  end

  // Output clock
  // The half period is known only at run time, so Verilator cannot prove the
  // delays non-zero and would stop on ZERODLY.
  // verilator lint_off ZERODLY
  always begin
    if (enable && settings_valid && ref_period > 0.0) begin
      half_period = ref_period * refdiv * outdiv / (2.0 * fbdiv);
      clk_raw     = 1'b1;
      #(half_period);
      clk_raw     = 1'b0;
      #(half_period);
    end else begin
      clk_raw = 1'b0;
      @(posedge ref_clk or enable);
    end
  end
  // verilator lint_on ZERODLY

  // The gate stops the output at once when enable falls, without waiting for
  // the running cycle to end.
  assign clk_out = clk_raw & enable;

  // Lock
  always @(posedge ref_clk or negedge enable) begin
    if (!enable) begin
      lock_count <= 0;
      locked     <= 1'b0;
    end else if (disp_pll_control::hold_unlocked) begin
      lock_count <= 0;
      locked     <= 1'b0;
    end else if (settings_valid) begin
      if (lock_count == LOCK_CYCLES - 1) begin
        locked <= 1'b1;
      end else begin
        lock_count <= lock_count + 1;
      end
    end
  end

  assign lock = locked;

  // Static dividers
  always @(enable) begin
    enable_before <= enable;
  end

  // enable_before still holds the value from before this time step, so
  // dividers loaded on the edge that sets enable pass.
  always @(refdiv or fbdiv or outdiv) begin
    if (enable === 1'b1 && enable_before === 1'b1) begin
      $error("disp_pll: divider changed while enabled (refdiv %0d, fbdiv %0d, outdiv %0d)",
             refdiv, fbdiv, outdiv);
    end
  end

endmodule
