// ============================================================================
// rast_tb_source.sv    Segment stream source from a case file
// ============================================================================

module rast_tb_source
  import rast_tb_pkg::*;
(
  input  logic        clk,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  // Lone BAND beat with TLAST, first and last band of a frame
  localparam logic [63:0] LEAD_IN_BEAT = 64'h1000_0000_0000_0300;

  logic [67:0] beats [MAX_STREAM_BEATS];
  string       case_name;
  int          count;
  int          sent;
  int          gap_percent;
  bit          running;
  bit          stopping;
  bit          lead_in;
  int          hold_beat;
  int unsigned random_state;

  // A long packet is stored once: from beat repeat_first on, a group of
  // repeat_beats stored beats is sent repeat_count times. With no group the
  // stored beats are sent as they are.
  int          repeat_first;
  int          repeat_beats;
  int          repeat_count;
  logic [67:0] word;

  initial begin
    tdata        = '0;
    tvalid       = 1'b0;
    tlast        = 1'b0;
    count        = 0;
    sent         = 0;
    running      = 1'b0;
    stopping     = 1'b0;
    lead_in      = 1'b0;
    hold_beat    = -1;
    random_state = seed_state(32'h0000_5E65);
    repeat_first = 0;
    repeat_beats = 0;
    repeat_count = 1;
  end

  function automatic int unsigned random_next();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Control from the test sequence
  // ---------------------------------------------------------------------------

  task automatic load(string name, int length, int first, int group, int times);
    string path;
    int    file;
    int    stored;

    path = case_file(name, "stream.hex");
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot read %s", path));
    $fclose(file);
    stored = length - group * (times - 1);
    if (stored < 1 || stored > MAX_STREAM_BEATS || first < 0 || first + group > stored)
      fail($sformatf("%s: %0d stream beats is out of range", name, length));

    for (int i = 0; i < MAX_STREAM_BEATS; i++) beats[i] = 'x;
    $readmemh(path, beats);
    if ($isunknown(beats[stored - 1]))
      fail($sformatf("%s holds fewer than %0d beats", path, stored));

    case_name    = name;
    count        = length;
    repeat_first = first;
    repeat_beats = group;
    repeat_count = times;
  endtask

  // Stored beat for a stream position
  function automatic logic [67:0] beat(int position);
    int repeated;

    repeated = repeat_beats * repeat_count;
    if (repeat_beats == 0 || position < repeat_first) return beats[position];
    if (position < repeat_first + repeated) return beats[repeat_first + (position - repeat_first) % repeat_beats];
    return beats[position - repeated + repeat_beats];
  endfunction

  // After a reset of its own the source sends one lead-in packet before the
  // case, which the block drops while it finds the next frame.
  function automatic void start(int percent, bit after_reset);
    sent        = 0;
    gap_percent = percent;
    lead_in     = after_reset;
    stopping    = 1'b0;
    running     = 1'b1;
  endfunction

  // Pause before the given case beat, or carry on with -1
  function automatic void hold(int beat);
    hold_beat = beat;
  endfunction

  // Ends after the beat on offer is taken, so AXI-Stream rules still hold
  function automatic void stop();
    stopping = 1'b1;
  endfunction

  // Offer the next beat while the clk_pix domain is held in reset
  function automatic void offer();
    logic [67:0] offered;
    offered  = beat((sent < count) ? sent : 0);
    lead_in  = 1'b0;
    running  = 1'b1;
    stopping = 1'b1;
    tvalid   = 1'b1;
    tdata    = offered[63:0];
    tlast    = offered[64];
  endfunction

  // Drop the stream at once; only legal while the clk_pix domain is in reset
  function automatic void clear();
    lead_in  = 1'b0;
    running  = 1'b0;
    stopping = 1'b0;
    tvalid   = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Beat sequence
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (running) begin
      if (tvalid === 1'b1 && tready === 1'b1) begin
        if (lead_in) lead_in = 1'b0;
        else sent++;
      end else if (tvalid === 1'b1 && tready !== 1'b0) fail("s_seg_tready unknown while a beat is offered");

      // A beat on offer stays until taken
      if (tvalid !== 1'b1 || tready !== 1'b0) begin
        if (stopping || sent == count) begin
          tvalid  <= 1'b0;
          running  = 1'b0;
        end else if (lead_in) begin
          tvalid <= 1'b1;
          tdata  <= LEAD_IN_BEAT;
          tlast  <= 1'b1;
        end else if (sent == hold_beat || chance(gap_percent)) begin
          tvalid <= 1'b0;
        end else begin
          word    = beat(sent);
          tvalid <= 1'b1;
          tdata  <= word[63:0];
          tlast  <= word[64];
        end
      end
    end
  end

endmodule
