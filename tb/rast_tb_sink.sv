// ============================================================================
// rast_tb_sink.sv    Pixel stream checker against a case file
// ============================================================================

module rast_tb_sink
  import rast_tb_pkg::*;
(
  input  logic         clk,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  output logic         tready,
  input  logic         tlast,
  input  logic         tuser
);

  logic [131:0] expected [MAX_PIXEL_BEATS];
  string        case_name;
  int           count;
  int           received;
  int           stall_percent;
  int           stall_left;
  bit           running;
  bit           done;
  int unsigned  random_state;

  // A reset may withdraw a beat on offer
  bit           reset_expected;

  logic [129:0] offered_beat;
  bit           offered;

  // Cycle marks for the throughput figure
  longint       cycles;
  int           mark_beat;
  longint       mark_cycle;
  longint       first_cycle;
  longint       end_cycle;

  initial begin
    tready         = 1'b1;
    count          = 0;
    received       = 0;
    stall_left     = 0;
    running        = 1'b0;
    done           = 1'b0;
    reset_expected = 1'b0;
    offered        = 1'b0;
    cycles         = 0;
    mark_beat      = -1;
    random_state   = seed_state(32'h0000_5141);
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

  task automatic load(string name, int length);
    string path;
    int    file;

    path = case_file(name, "expected.hex");
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot read %s", path));
    $fclose(file);
    if (length < 1 || length > MAX_PIXEL_BEATS)
      fail($sformatf("%s: %0d pixel beats is out of range", name, length));

    for (int i = 0; i < MAX_PIXEL_BEATS; i++) expected[i] = 'x;
    $readmemh(path, expected);
    if ($isunknown(expected[length - 1]))
      fail($sformatf("%s holds fewer than %0d beats", path, length));

    case_name = name;
    count     = length;
  endtask

  // Checks beats from first on, so that one file can hold the output before
  // and after a reset
  function automatic void start(int percent, int mark, int first = 0);
    received      = first;
    stall_percent = percent;
    stall_left    = 0;
    mark_beat     = mark;
    mark_cycle    = -1;
    first_cycle   = -1;
    end_cycle     = -1;
    done          = 1'b0;
    running       = 1'b1;
  endfunction

  function automatic void abort();
    running = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Beat check
  // ---------------------------------------------------------------------------

  function automatic string position(int beat);
    return $sformatf("m_pix beat %0d (tile %0d, beat %0d) of %s", beat, beat / 64, beat % 64, case_name);
  endfunction

  // Row and column in the tile of the first pixel of a beat that differs
  function automatic string pixel_place(int beat, logic [127:0] want);
    for (int i = 0; i < 4; i++)
      if (tdata[32 * i +: 32] !== want[32 * i +: 32])
        return $sformatf(", pixel at row %0d, column %0d", (beat % 64) / 4, 4 * (beat % 4) + i);
    return "";
  endfunction

  function automatic void compare(logic [131:0] want);
    logic [129:0] got;
    got = {tuser, tlast, tdata};
    if (got !== want[129:0])
      fail($sformatf("%s%s: expected user %b last %b data %032h, got user %b last %b data %032h",
                     position(received), pixel_place(received, want[127:0]), want[129], want[128], want[127:0],
                     tuser, tlast, tdata));
  endfunction

  always @(posedge clk) begin
    cycles++;

    // An offered beat stays unchanged until taken
    if (offered && !reset_expected && (tvalid !== 1'b1 || {tuser, tlast, tdata} !== offered_beat))
      fail($sformatf("%s: beat on offer withdrawn or changed before it was taken", position(received)));
    offered      = tvalid === 1'b1 && tready === 1'b0;
    offered_beat = {tuser, tlast, tdata};

    if (tvalid === 1'b1 && tready === 1'b1) begin
      if (!running) fail($sformatf("unexpected m_pix beat after %0d beats of %s", received, case_name));
      compare(expected[received]);
      if (first_cycle < 0) first_cycle = cycles;
      if (received == mark_beat) mark_cycle = cycles;
      received++;
      if (received == count) begin
        end_cycle = cycles;
        running   = 1'b0;
        done      = 1'b1;
      end
    end else if (tvalid !== 1'b0 && tvalid !== 1'b1) begin
      fail("m_pix_tvalid unknown on a clk_pix edge");
    end

    // Ready pattern: mostly single-cycle drops, now and then a long stall
    if (!running) begin
      tready <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      tready <= 1'b0;
    end else if (chance(stall_percent)) begin
      stall_left = (random_next() % 16 == 0) ? 16 + int'(random_next() % 64) : 0;
      tready <= 1'b0;
    end else begin
      tready <= 1'b1;
    end
  end

endmodule
