// ============================================================================
// frame_monitor.sv    Frame cycle count around the top-level testbench
// ============================================================================

module frame_monitor;

  rast_tb bench ();

  longint cycles;
  longint first_beat_cycle = -1;
  longint last_pixel_cycle = -1;

  // Sampled on the falling edge, after the source and sink have counted the
  // beats of the rising edge.
  always @(negedge bench.clk_pix_out) begin
    cycles++;
    if (first_beat_cycle < 0 && bench.u_source.sent > 0) first_beat_cycle = cycles;
    if (last_pixel_cycle < 0 && first_beat_cycle >= 0 && bench.u_sink.done) begin
      last_pixel_cycle = cycles;
      $display("frame: %0d clk_pix cycles from the first pixel beat to the last",
               bench.u_sink.end_cycle - bench.u_sink.first_cycle);
      $display("FIGURE cycles_per_frame %0d", last_pixel_cycle - first_beat_cycle);
    end
  end

endmodule
