// Self-checking testbench of idg_tile at its own ports, selected by +test=NAME.
module idg_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The model and the checks run just after each clk edge, then the inputs for the next cycle are driven, so
  // the tile sees inputs that are stable at its edges.
  localparam realtime DRIVE_POINT = 0.1;

  localparam int LANES = 2;
  localparam int HOLD_DELAY = 8;        // edges from a lane taking a group's last beat to its holding register
  localparam int MAX_REPORTS = 8;

  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic [5:0]  group;
    logic        parity;
    logic [79:0] vis;
    logic [15:0] nterm;
    logic [3:0]  nterm_lane;
    logic        nterm_valid;
  } forward_beat_t;

  typedef struct packed {
    logic        valid;
    logic [9:0]  pixel;
    logic        parity;
    logic [39:0] re;
    logic [39:0] im;
  } return_beat_t;

  typedef struct {
    int           load_edge;
    return_beat_t beat;
  } pending_sum_t;

  // DESIGN PORTS
  logic          clk = 0;
  logic          rst = 1;
  logic [2:0]    tile_id = 0;
  forward_beat_t fwd_in = '0;
  return_beat_t  ret_in = '0;

  logic [1:0]    scan_out;
  logic          fwd_out_valid;
  logic          fwd_out_first;
  logic          fwd_out_last;
  logic [5:0]    fwd_out_group;
  logic          fwd_out_parity;
  logic [79:0]   fwd_out_vis;
  logic [15:0]   fwd_out_nterm;
  logic [3:0]    fwd_out_nterm_lane;
  logic          fwd_out_nterm_valid;
  logic          ret_out_valid;
  logic [9:0]    ret_out_pixel;
  logic          ret_out_parity;
  logic [39:0]   ret_out_re;
  logic [39:0]   ret_out_im;

  idg_tile dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .scan_in            (2'b00),
    .scan_out           (scan_out),
    .tile_id            (tile_id),
    .fwd_in_valid       (fwd_in.valid),
    .fwd_in_first       (fwd_in.first),
    .fwd_in_last        (fwd_in.last),
    .fwd_in_group       (fwd_in.group),
    .fwd_in_parity      (fwd_in.parity),
    .fwd_in_vis         (fwd_in.vis),
    .fwd_in_nterm       (fwd_in.nterm),
    .fwd_in_nterm_lane  (fwd_in.nterm_lane),
    .fwd_in_nterm_valid (fwd_in.nterm_valid),
    .fwd_out_valid      (fwd_out_valid),
    .fwd_out_first      (fwd_out_first),
    .fwd_out_last       (fwd_out_last),
    .fwd_out_group      (fwd_out_group),
    .fwd_out_parity     (fwd_out_parity),
    .fwd_out_vis        (fwd_out_vis),
    .fwd_out_nterm      (fwd_out_nterm),
    .fwd_out_nterm_lane (fwd_out_nterm_lane),
    .fwd_out_nterm_valid(fwd_out_nterm_valid),
    .ret_in_valid       (ret_in.valid),
    .ret_in_pixel       (ret_in.pixel),
    .ret_in_parity      (ret_in.parity),
    .ret_in_re          (ret_in.re),
    .ret_in_im          (ret_in.im),
    .ret_out_valid      (ret_out_valid),
    .ret_out_pixel      (ret_out_pixel),
    .ret_out_parity     (ret_out_parity),
    .ret_out_re         (ret_out_re),
    .ret_out_im         (ret_out_im)
  );

  // RESULT
  string test_name = "";
  int    errors = 0;
  int    cycle = 0;
  int    watchdog_cycles = 40000;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL: %s: %s (cycle %0d)", test_name, message, cycle);
  endfunction

  // QUARTER-WAVE TABLE
  // Sample k is 8191 * sin(2 pi (2k + 1) / 2048), rounded to nearest, so no sample lies on a quadrant edge.
  int quarter_wave [256];

  function automatic void build_table();
    real angle;
    for (int k = 0; k < 256; k++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(2 * k + 1) / 2048.0;
      quarter_wave[k] = int'($floor(8191.0 * $sin(angle) + 0.5));
    end
    if (quarter_wave[0] != 25 || quarter_wave[255] != 8191)
      fail($sformatf("quarter-wave table ends read %0d and %0d, expected 25 and 8191", quarter_wave[0],
                     quarter_wave[255]));
  endfunction

  // LANE ARITHMETIC
  // Term of one visibility for lane number k in group g, as exp(+j 2 pi phase / 2^16) times the visibility.
  function automatic void lane_term(input logic [79:0] vis, input logic [5:0] group, input int number,
                                    input logic [15:0] nterm, output longint term_re, output longint term_im);
    longint u;
    longint v;
    longint w;
    longint re;
    longint im;
    longint l;
    longint m;
    longint phase;
    int index;
    int quadrant;
    int k;
    longint cosine;
    longint sine;

    u = longint'($signed(vis[15:0]));
    v = longint'($signed(vis[31:16]));
    w = longint'($signed(vis[47:32]));
    re = longint'($signed(vis[63:48]));
    im = longint'($signed(vis[79:64]));
    l = longint'(16 * (group % 2) + number) - 16;
    m = longint'(group / 2) - 16;
    phase = (u * l + v * m + ((w * longint'($signed(nterm))) >>> 16)) & 64'hFFFF;

    index = int'(phase >> 6);
    quadrant = index >> 8;
    k = index & 255;
    case (quadrant)
      0: begin cosine = quarter_wave[255 - k]; sine = quarter_wave[k]; end
      1: begin cosine = -quarter_wave[k]; sine = quarter_wave[255 - k]; end
      2: begin cosine = -quarter_wave[255 - k]; sine = -quarter_wave[k]; end
      default: begin cosine = quarter_wave[k]; sine = -quarter_wave[255 - k]; end
    endcase
    term_re = re * cosine - im * sine;
    term_im = re * sine + im * cosine;
  endfunction

  // REFERENCE MODEL
  // Follows the tile's rules from the outside: the forward copy, n-term delivery, the group sums and the
  // return-stage selection, with the lanes' fixed latency.
  forward_beat_t expected_forward = '0;
  return_beat_t  expected_return = '0;
  bit            expected_own = 0;      // the expected return beat is one of this tile's sums
  bit            forward_known = 0;
  bit            return_known = 0;
  int            model_edge_count = 0;

  logic [15:0]   nterm_next [LANES] = '{default: '0};
  logic [15:0]   nterm_current [LANES] = '{default: '0};
  bit            next_known [LANES] = '{default: 0};
  bit            current_known [LANES] = '{default: 0};
  bit            group_open [LANES] = '{default: 0};
  logic [39:0]   sum_re [LANES] = '{default: '0};
  logic [39:0]   sum_im [LANES] = '{default: '0};
  pending_sum_t  pending [LANES][$];
  return_beat_t  holding [LANES] = '{default: '0};
  bit            holding_valid [LANES] = '{default: 0};

  // Events that the tests must reach
  int sums_checked = 0;
  int upstream_checked = 0;
  int resets_seen = 0;
  int valid_in_reset = 0;
  int waits_behind_upstream = 0;
  int reloads_when_taken = 0;
  int first_after_reset = 0;

  function automatic int lane_number(input int lane);
    return 2 * int'(tile_id) + lane;
  endfunction

  function automatic bit load_due(input int load_edge);
    foreach (pending[lane])
      if (pending[lane].size() > 0 && pending[lane][0].load_edge == load_edge)
        return 1;
    return 0;
  endfunction

  function automatic bit sum_waiting();
    return holding_valid[0] || holding_valid[1];
  endfunction

  function automatic void lane_beat(input int lane, input forward_beat_t beat);
    logic [15:0] nterm;
    bit known;
    longint term_re;
    longint term_im;
    pending_sum_t done;

    // The first beat uses n_next as it stood before the beat, and moves it into n_cur.
    if (beat.first) begin
      nterm = nterm_next[lane];
      known = next_known[lane];
      nterm_current[lane] = nterm_next[lane];
      current_known[lane] = next_known[lane];
      sum_re[lane] = '0;
      sum_im[lane] = '0;
      group_open[lane] = 1;
    end else begin
      nterm = nterm_current[lane];
      known = current_known[lane];
      if (!group_open[lane])
        fail($sformatf("bench: lane %0d takes a beat outside a group", lane));
    end
    if (!known && beat.vis[47:32] != 0)
      fail($sformatf("bench: lane %0d uses an n-term that was not delivered, with w nonzero", lane));

    lane_term(beat.vis, beat.group, lane_number(lane), nterm, term_re, term_im);
    sum_re[lane] = sum_re[lane] + 40'(term_re);
    sum_im[lane] = sum_im[lane] + 40'(term_im);

    if (beat.last) begin
      done.load_edge = model_edge_count + HOLD_DELAY;
      done.beat = {1'b1, beat.group, 4'(lane_number(lane)), beat.parity, sum_re[lane], sum_im[lane]};
      pending[lane].push_back(done);
      group_open[lane] = 0;
    end
  endfunction

  // One clk edge, with the inputs that the tile has just sampled.
  function automatic void model_edge();
    forward_beat_t beat;
    bit taken [LANES];

    model_edge_count++;
    beat = expected_forward;

    // LANES
    if (forward_known) begin
      if (beat.valid && !rst)
        for (int lane = 0; lane < LANES; lane++)
          lane_beat(lane, beat);
      if (beat.nterm_valid)
        for (int lane = 0; lane < LANES; lane++)
          if (int'(beat.nterm_lane) == lane_number(lane)) begin
            nterm_next[lane] = beat.nterm;
            next_known[lane] = 1;
          end
    end

    // RETURN STAGE
    if (rst) begin
      expected_return = '0;
      expected_own = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        holding_valid[lane] = 0;
        pending[lane].delete();
        next_known[lane] = 0;
        current_known[lane] = 0;
        group_open[lane] = 0;
      end
      return_known = 1;
    end else if (return_known) begin
      taken = '{default: 0};
      if (holding_valid[1] && !holding_valid[0] && ret_in.valid)
        waits_behind_upstream++;
      expected_own = 0;
      if (ret_in.valid) begin
        expected_return = ret_in;
      end else if (holding_valid[0]) begin
        expected_return = holding[0];
        expected_own = 1;
        taken[0] = 1;
      end else if (holding_valid[1]) begin
        expected_return = holding[1];
        expected_own = 1;
        taken[1] = 1;
      end else begin
        expected_return = '0;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (pending[lane].size() > 0 && pending[lane][0].load_edge == model_edge_count) begin
          if (holding_valid[lane] && !taken[lane])
            fail($sformatf("bench: lane %0d holding register reloaded before its sum was taken", lane));
          if (taken[lane])
            reloads_when_taken++;
          holding[lane] = pending[lane].pop_front().beat;
          holding_valid[lane] = 1;
        end else if (taken[lane]) begin
          holding_valid[lane] = 0;
        end
      end
    end

    // FORWARD STAGE
    if (rst && (fwd_in.valid || fwd_in.nterm_valid))
      valid_in_reset++;
    expected_forward = fwd_in;
    if (rst) begin
      expected_forward.valid = 0;
      expected_forward.nterm_valid = 0;
    end
    forward_known = 1;
  endfunction

  // CHECKS
  // Every forward field is checked in every cycle. A return beat's fields are checked when it is valid, because
  // the contents of an idle beat are free.
  function automatic void check_outputs();
    forward_beat_t observed_forward;
    return_beat_t observed_return;

    observed_forward = {fwd_out_valid, fwd_out_first, fwd_out_last, fwd_out_group, fwd_out_parity, fwd_out_vis,
                        fwd_out_nterm, fwd_out_nterm_lane, fwd_out_nterm_valid};
    observed_return = {ret_out_valid, ret_out_pixel, ret_out_parity, ret_out_re, ret_out_im};

    if (forward_known) begin
      if (observed_forward.valid !== expected_forward.valid)
        fail($sformatf("fwd_out_valid is %b, expected %b%s", observed_forward.valid, expected_forward.valid,
                       rst ? " in reset" : ""));
      if (observed_forward.nterm_valid !== expected_forward.nterm_valid)
        fail($sformatf("fwd_out_nterm_valid is %b, expected %b%s", observed_forward.nterm_valid,
                       expected_forward.nterm_valid, rst ? " in reset" : ""));
      if (observed_forward !== expected_forward)
        fail($sformatf("fwd_out is %h, expected %h", observed_forward, expected_forward));
    end

    if (return_known) begin
      if (observed_return.valid !== expected_return.valid)
        fail($sformatf("ret_out_valid is %b, expected %b", observed_return.valid, expected_return.valid));
      else if (expected_return.valid && observed_return !== expected_return)
        fail($sformatf("ret_out pixel %0d parity %b sum %h %h, expected pixel %0d parity %b sum %h %h",
                       observed_return.pixel, observed_return.parity, observed_return.re, observed_return.im,
                       expected_return.pixel, expected_return.parity, expected_return.re, expected_return.im));
      else if (expected_own)
        sums_checked++;
      else if (expected_return.valid)
        upstream_checked++;
    end
  endfunction

  // STIMULUS SETTINGS
  int  group_min = 1;
  int  group_max = 256;
  int  small_percent = 40;      // groups of 8 or fewer visibilities
  int  pad_to = 32;             // least cycles a group lasts
  int  gap_percent = 0;         // idle beats among a group's visibilities
  int  delivery_percent = 30;   // n-term deliveries on any beat
  bit  feeder_deliveries = 0;   // beats 0 to 15 of a group deliver lanes 0 to 15
  bit  feeder_order = 0;        // groups 0 to 63 in order, parity toggling per pass
  int  return_percent = 40;     // upstream sums on the return input
  bit  upstream_bursts = 0;     // the upstream tiles' sums after each group, as in the chain
  int  extreme_percent = 10;    // visibility and n-term fields at full scale
  int  coherent_percent = 0;    // groups with one visibility repeated and no phase
  int  reset_per_mille = 0;     // chance that a reset starts in a cycle
  int  reset_max = 12;          // longest reset in cycles
  int  group_total = 200;

  // STIMULUS STATE
  int          reset_left = 0;
  bit          reset_ended = 0;
  bit          group_active = 0;
  int          group_index = 0;
  bit          group_parity = 0;
  int          group_count = 0;
  int          group_sent = 0;
  int          group_cycle = 0;
  int          group_length = 0;
  bit          group_zero_w = 0;
  logic [79:0] group_repeat = '0;
  int          groups_started = 0;
  int          last_beat_cycle = -100;
  int          preamble_left = 0;
  bit          driven_next_known [LANES] = '{default: 0};
  logic [15:0] nterm_table [1024];
  int          upstream_start = 0;
  int          upstream_pending = 0;
  int          upstream_group = 0;
  bit          upstream_parity = 0;

  function automatic logic [15:0] field_value();
    case ($urandom_range(99) < extreme_percent ? $urandom_range(4) : 5)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h0000;
      3: return 16'hFFFF;
      4: return 16'h0001;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [79:0] random_vis();
    return {field_value(), field_value(), field_value(), field_value(), field_value()};
  endfunction

  function automatic int group_size();
    if ($urandom_range(99) < small_percent)
      return $urandom_range(group_min, group_min + 7 < group_max ? group_min + 7 : group_max);
    return $urandom_range(group_min, group_max);
  endfunction

  function automatic void start_group();
    group_active = 1;
    group_count = group_size();
    group_length = group_count > pad_to ? group_count : pad_to;
    group_sent = 0;
    group_cycle = 0;
    if (feeder_order) begin
      group_index = groups_started % 64;
      group_parity = (groups_started / 64) % 2;
    end else begin
      group_index = $urandom_range(63);
      group_parity = 1'($urandom);
    end
    group_repeat = '0;
    if ($urandom_range(99) < coherent_percent) begin
      group_count = 256;
      group_length = 256;
      group_repeat = {$urandom_range(1) ? 16'h8000 : 16'h7FFF, $urandom_range(1) ? 16'h8000 : 16'h7FFF, 48'h0};
    end
    groups_started++;
  endfunction

  // Garbage in every field that the valid bits leave free
  function automatic forward_beat_t idle_forward();
    forward_beat_t beat;
    beat = {1'b0, 1'($urandom), 1'($urandom), 6'($urandom), 1'($urandom), random_vis(), 16'($urandom),
            4'($urandom), 1'b0};
    return beat;
  endfunction

  function automatic return_beat_t idle_return();
    return_beat_t beat;
    beat = {1'b0, 10'($urandom), 1'($urandom), 40'({$urandom, $urandom}), 40'({$urandom, $urandom})};
    return beat;
  endfunction

  function automatic void drive_delivery(inout forward_beat_t beat);
    int lane;
    if (feeder_deliveries && group_active && group_cycle < 16) begin
      beat.nterm_valid = 1;
      beat.nterm_lane = 4'(group_cycle);
      beat.nterm = nterm_table[16 * ((group_index + 1) % 64) + group_cycle];
    end else if (preamble_left > 0) begin
      beat.nterm_valid = 1;
      beat.nterm_lane = 4'(16 - preamble_left);
      beat.nterm = feeder_order ? nterm_table[16 - preamble_left] : field_value();
      preamble_left--;
    end else if ($urandom_range(99) < delivery_percent) begin
      lane = $urandom_range(1) ? lane_number($urandom_range(1)) : $urandom_range(15);
      beat.nterm_valid = 1;
      beat.nterm_lane = 4'(lane);
      beat.nterm = field_value();
    end
  endfunction

  function automatic void drive_visibility(inout forward_beat_t beat);
    bit last;

    if (!group_active)
      return;

    if (group_sent < group_count) begin
      last = group_sent == group_count - 1;
      // The last beats of two groups stay two cycles apart, so both holding registers can empty in between.
      if (!(group_sent > 0 && $urandom_range(99) < gap_percent) && !(last && cycle - last_beat_cycle < 2)) begin
        if (group_sent == 0)
          group_zero_w = !(driven_next_known[0] && driven_next_known[1]);
        beat.valid = 1;
        beat.first = group_sent == 0;
        beat.last = last;
        beat.group = 6'(group_index);
        beat.parity = group_parity;
        beat.vis = group_repeat != 0 ? group_repeat : random_vis();
        if (group_zero_w)
          beat.vis[47:32] = '0;
        group_sent++;
        if (last) begin
          last_beat_cycle = cycle;
          // Sampled from the edge that loads this group's sums, as from the tile before in the chain
          if (upstream_bursts && tile_id != 0) begin
            upstream_start = cycle + HOLD_DELAY + 1;
            upstream_pending = 2 * int'(tile_id);
            upstream_group = group_index;
            upstream_parity = group_parity;
          end
        end
      end
    end
    group_cycle++;
    if (group_sent == group_count && group_cycle >= group_length)
      group_active = 0;
  endfunction

  function automatic return_beat_t next_return();
    return_beat_t beat;
    beat = idle_return();

    // A waiting sum must leave before its lane reloads, so upstream traffic pauses for it.
    if (sum_waiting() && (load_due(model_edge_count + 1) || load_due(model_edge_count + 2)))
      return beat;
    if (upstream_bursts) begin
      if (upstream_pending > 0 && cycle >= upstream_start) begin
        beat.valid = 1;
        beat.pixel = {6'(upstream_group), 4'(2 * int'(tile_id) - upstream_pending)};
        beat.parity = upstream_parity;
        upstream_pending--;
      end
      return beat;
    end
    if (reset_ended || $urandom_range(99) < return_percent)
      beat.valid = 1;
    return beat;
  endfunction

  // Inputs for the next cycle
  function automatic void drive_inputs();
    forward_beat_t beat;

    if (reset_left == 0 && reset_per_mille > 0 && groups_started < group_total &&
        $urandom_range(999) < reset_per_mille)
      reset_left = $urandom_range(1, reset_max);

    // RESET
    // The inputs carry random beats, valid ones included, because a tile in reset must ignore them.
    if (reset_left > 0) begin
      rst = 1;
      reset_left--;
      reset_ended = reset_left == 0;
      fwd_in = idle_forward();
      fwd_in.valid = 1'($urandom);
      fwd_in.nterm_valid = 1'($urandom);
      ret_in = idle_return();
      ret_in.valid = 1'($urandom);
      group_active = 0;
      upstream_pending = 0;
      preamble_left = 16;
      driven_next_known = '{default: 0};
      return;
    end

    // A reset that ends is followed at once by a new group, a delivery and an upstream sum.
    rst = 0;
    beat = idle_forward();
    if (!group_active && groups_started < group_total && !(feeder_order && preamble_left > 0))
      start_group();
    drive_delivery(beat);
    drive_visibility(beat);
    if (beat.valid && beat.first && reset_ended)
      first_after_reset++;
    for (int lane = 0; lane < LANES; lane++)
      if (beat.nterm_valid && int'(beat.nterm_lane) == lane_number(lane))
        driven_next_known[lane] = 1;
    fwd_in = beat;
    ret_in = next_return();
    reset_ended = 0;
  endfunction

  // The last beat reaches the lanes two edges after it is driven, and from then on the model holds its sums.
  function automatic bit stimulus_done();
    return groups_started >= group_total && !group_active && reset_left == 0 && upstream_pending == 0 &&
           cycle > last_beat_cycle + 2 && model_empty();
  endfunction

  function automatic bit model_empty();
    return pending[0].size() == 0 && pending[1].size() == 0 && !holding_valid[0] && !holding_valid[1];
  endfunction

  // TESTS
  // Each test sets the stimulus, and requires the events that it is there to reach.
  task automatic configure(input string name);
    case (name)
      // One pass of 64 groups of 256 visibilities in the feeder's pattern, the upstream tiles' sums on the
      // return input after each group.
      "workload": begin
        group_min = 256;
        small_percent = 0;
        feeder_deliveries = 1;
        feeder_order = 1;
        upstream_bursts = 1;
        delivery_percent = 0;
        extreme_percent = 0;
        group_total = 64;
      end
      "random": begin
        gap_percent = 20;
        return_percent = 20 + $urandom_range(50);
        group_max = 80;
        group_total = 300;
      end
      // Short groups back to back, so the holding registers reload in the cycle their sums leave.
      "dense": begin
        group_max = 6;
        small_percent = 0;
        pad_to = 0;
        gap_percent = 10;
        return_percent = 30;
        delivery_percent = 50;
        group_total = 1500;
      end
      // Upstream sums with single idle cycles between them, so lane 1 often waits alone behind one.
      "upstream": begin
        return_percent = 80;
        group_max = 40;
        group_total = 400;
      end
      "reset": begin
        gap_percent = 10;
        group_max = 48;
        delivery_percent = 40;
        reset_per_mille = 12;
        group_total = 500;
      end
      "extremes": begin
        extreme_percent = 60;
        coherent_percent = 25;
        delivery_percent = 40;
        group_max = 256;
        small_percent = 20;
        group_total = 80;
      end
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  function automatic void require(input bit condition, input string what);
    if (!condition)
      fail($sformatf("the run never reached %s", what));
  endfunction

  function automatic void final_checks();
    $display("%s: tile %0d, %0d cycles, %0d own sums and %0d upstream beats checked, %0d resets", test_name,
             tile_id, cycle, sums_checked, upstream_checked, resets_seen);
    $display("%s: lane 1 waited behind an upstream sum %0d times", test_name, waits_behind_upstream);
    $display("%s: a holding register reloaded as its sum left %0d times", test_name, reloads_when_taken);
    $display("%s: %0d valid beats offered in reset, %0d groups started in the first cycle after a reset", test_name,
             valid_in_reset, first_after_reset);
    require(sums_checked > 0, "a sum of its own at ret_out");
    if (reset_per_mille == 0)
      require(sums_checked == LANES * group_total, "every sum of its groups at ret_out");
    case (test_name)
      "dense": require(reloads_when_taken > 0, "a holding register reloaded in the cycle its sum left");
      "upstream": require(waits_behind_upstream > 0, "lane 1 waiting alone behind an upstream sum");
      "reset": begin
        require(resets_seen > 10, "ten resets");
        require(valid_in_reset > 0, "a valid beat at fwd_in in reset");
        require(first_after_reset > 0, "a group that starts in the first cycle after a reset");
      end
      default: ;
    endcase
  endfunction

  // CYCLE
  int reset_edges = 0;

  initial begin
    real period_ns;
    int period_ps;
    int seed;
    int id;

    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    id = 0;
    void'($value$plusargs("tile_id=%d", id));
    tile_id = 3'(id);

    build_table();
    foreach (nterm_table[index])
      nterm_table[index] = 16'($urandom_range(8000)) - 16'd6000;
    configure(test_name);

    // Reset from the first edge, with random beats on the inputs
    reset_left = 4;
    drive_inputs();

    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1;
      cycle++;
      #(DRIVE_POINT);
      if (rst)
        reset_edges++;
      else if (reset_edges > 0) begin
        resets_seen++;
        reset_edges = 0;
      end
      model_edge();
      check_outputs();
      if (errors > 0 || stimulus_done() || cycle > watchdog_cycles)
        break;
      drive_inputs();
      #((period_ps / 2) / 1000.0 - DRIVE_POINT);
      clk = 0;
    end

    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    if (errors == 0)
      final_checks();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL: %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
