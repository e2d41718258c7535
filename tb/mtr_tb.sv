module mtr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int MAX_BEATS = 16384;
  localparam int MAX_FRAMES = 64;
  localparam int FRAME_BEATS = 512;
  localparam int MAX_VIS = MAX_FRAMES * FRAME_BEATS;
  localparam int MAX_PAUSES = 16;
  localparam int PAUSE_WORDS = 10;             // beats sent, readout beats, TRIANGLES of each tile
  localparam int TILES = 8;
  localparam int SHOW_LIMIT = 6;               // mismatching beats printed in full
  localparam int ERROR_LIMIT = 40;             // error lines printed
  localparam int RESET_GRACE = 4;              // two synchronizer flops, the request flop and the clu_ready flop
  localparam int PIN_SYNC = 2;                 // synchronizer flops on a reset pin
  localparam real POWER_UP_NS = 200.0;         // both resets low together at power-up
  localparam int CORE_FORCED = 64;             // rst_n low cycles that force the core reset request
  localparam int RING_FORCED = 8;              // ring_rst_n low cycles that force the ring reset request
  localparam int CORE_LONG_STAY = 8;           // core cycles in reset after a forced request's pin rises
  localparam int RING_LONG_STAY = 2;           // ring_clk cycles in reset after a forced request's pin rises
  localparam int IDLE_SETTLE = 20;             // cycles from the last readout beat until every tile has its banks
  localparam int HISTORY = 64;                 // ring slots remembered
  localparam logic [31:0] CONFIG_MASK = 32'h0001_FFFF;

  // VIS_READY MODES
  localparam int VIS_ALWAYS = 0;
  localparam int VIS_RANDOM = 1;
  localparam int VIS_LAST_BIN = 2;
  localparam int VIS_HALF = 3;                 // high in each cycle with probability 0.5

  // RING SLOT KINDS
  localparam int SLOT_EMPTY = 0;
  localparam int SLOT_PASS = 1;                // another unit's word or a response, must pass unchanged
  localparam int SLOT_OWN = 2;                 // a request for this unit
  localparam int SLOT_PROBE = 3;               // latency measurement

  // OWN REQUEST STATES AND CLASSES
  localparam int OWN_WAIT = 0;
  localparam int OWN_DONE = 1;
  localparam int OWN_LOST = 2;
  localparam int CLASS_CERTAIN = 0;            // must be answered
  localparam int CLASS_MAYBE = 1;              // taken close to a reset, may be answered or lost
  localparam int CLASS_DOOMED = 2;             // taken before a reset, may be answered only until it acts

  // REGISTERS
  localparam int REG_CONFIG = 0;
  localparam int REG_ACTIVE = 1;
  localparam int REG_FRAMES = 2;
  localparam int REG_TRIANGLES = 3;
  localparam int REG_CLUSTER_CYCLES = 4;
  localparam int REG_DROPPED = 0;
  localparam int REG_FRAMES_OUT = 1;
  localparam int TARGET_TOP = 15;

  // PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] unit_id = 4'd0;
  logic clu_valid = 1'b0;
  logic [255:0] clu_data = '0;
  wire clu_ready;
  wire vis_valid;
  wire [255:0] vis_data;
  logic vis_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [46:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [46:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;

  mtr_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .unit_id(unit_id),
    .clu_valid(clu_valid),
    .clu_data(clu_data),
    .clu_ready(clu_ready),
    .vis_valid(vis_valid),
    .vis_data(vis_data),
    .vis_ready(vis_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock is offset by 3.3 ns so that its edges never meet the core clock's.
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic fatal(input string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // CASE DATA
  string case_name = "";
  int clu_count = 0;
  int vis_count = 0;
  int frame_count = 0;
  logic [31:0] meta_mem [4];
  logic [255:0] clu_mem [MAX_BEATS];
  logic [31:0] frame_mem [MAX_FRAMES];
  logic [255:0] config_mem [MAX_FRAMES];
  logic [255:0] vis_mem [MAX_VIS];
  logic [31:0] status_mem [9];
  logic [31:0] cycles_mem [TILES];              // least CLUSTER_CYCLES span, bit 31 when exact, all ones without a cluster
  int pause_count = 0;
  logic [31:0] pause_mem [1 + PAUSE_WORDS * MAX_PAUSES];
  bit exact_spans = 1'b0;                      // the last frame goes to idle tiles

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name, "/"};
    for (int i = 0; i < 4; i++)
      meta_mem[i] = '0;
    $readmemh({path, "meta.hex"}, meta_mem);
    clu_count = int'(meta_mem[0]);
    vis_count = int'(meta_mem[1]);
    frame_count = int'(meta_mem[2]);
    if (clu_count < 1 || clu_count > MAX_BEATS || frame_count < 1 || frame_count > MAX_FRAMES
        || vis_count != FRAME_BEATS * frame_count)
      fatal($sformatf("case %s missing or too large (meta %h %h %h)", name, meta_mem[0], meta_mem[1],
                      meta_mem[2]));
    $readmemh({path, "clu.hex"}, clu_mem, 0, clu_count - 1);
    $readmemh({path, "frames.hex"}, frame_mem, 0, frame_count - 1);
    $readmemh({path, "config.hex"}, config_mem, 0, frame_count - 1);
    $readmemh({path, "vis.hex"}, vis_mem, 0, vis_count - 1);
    $readmemh({path, "status.hex"}, status_mem);

    // cycles.hex is optional
    for (int t = 0; t < TILES; t++)
      cycles_mem[t] = '1;
    begin
      int handle;
      handle = $fopen({path, "cycles.hex"}, "r");
      if (handle != 0) begin
        $fclose(handle);
        $readmemh({path, "cycles.hex"}, cycles_mem);
      end
    end

    // pauses.hex is optional
    pause_count = 0;
    begin
      int handle;
      handle = $fopen({path, "pauses.hex"}, "r");
      if (handle != 0) begin
        $fclose(handle);
        $readmemh({path, "pauses.hex"}, pause_mem);
        pause_count = int'(pause_mem[0]);
        if (pause_count > MAX_PAUSES)
          fatal($sformatf("case %s has %0d pauses", name, pause_count));
      end
    end
    exact_spans = 1'b0;
    for (int t = 0; t < TILES; t++)
      if (span_exact(t))
        exact_spans = 1'b1;
    case_name = name;
    $display("case %s: %0d beats, %0d frames, unit %0d", name, clu_count, frame_count, meta_mem[3][3:0]);
  endtask

  task automatic strap_unit(input string name);
    for (int i = 0; i < 4; i++)
      meta_mem[i] = '0;
    $readmemh({"tests/cases/", name, "/meta.hex"}, meta_mem);
    unit_id = meta_mem[3][3:0];
  endtask

  // Bit 31 of a span marks the exact span of a last frame that reaches every tile.
  function automatic bit span_exact(input int tile);
    return cycles_mem[tile] != '1 && cycles_mem[tile][31];
  endfunction

  function automatic logic [31:0] reset_config(input int tile);
    return 32'h0001_0000 | 32'(tile);
  endfunction

  function automatic logic [31:0] frame_config(input int frame, input int tile);
    return config_mem[frame][32 * tile +: 32];
  endfunction

  function automatic int frame_end_index(input int frame);
    return (frame + 1 < frame_count) ? int'(frame_mem[frame + 1]) : clu_count;
  endfunction

  // TEST SETTINGS
  string test_name = "";
  int seed = 1;
  int clu_gap_percent = 0;                     // chance of a gap before a beat
  int clu_gap_max = 1;
  int vis_mode = VIS_ALWAYS;
  int vis_stall_percent = 0;
  int ring_traffic = 0;                        // background ring words a hundred slots
  longint cycle_limit = 100000;

  // CORE SIDE STATE
  longint cycle = 0;
  longint last_progress = 0;
  int epoch = 0;                               // core resets so far
  bit fall_request = 1'b0;
  bit release_request = 1'b0;
  bit core_window = 1'b1;                      // from rst_n falling to clu_ready rising after release
  bit core_checks = 1'b0;
  int window_edges = 0;
  int since_release = 0;
  int pin_low_cycles = 0;                      // rst_n low cycles of the current reset
  bit low_confirmed = 1'b0;

  // CLUSTER DRIVER STATE
  int clu_next = 0;                            // beat presented or next to present
  int clu_limit = 0;                           // beats that may be sent
  int clu_gap = 0;

  // READOUT MONITOR STATE
  int vis_index = 0;
  int shown = 0;
  bit vis_hold = 1'b0;
  int vis_stall = 0;
  longint frame_first_cycle = 0;
  longint frame_last_cycle = 0;
  longint readout_cycles = 0;

  // CLUSTER DRIVER AND READOUT MONITOR
  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit)
      fatal($sformatf("watchdog: %0d cycles", cycle_limit));
    if (cycle - last_progress > 20000)
      fatal($sformatf("watchdog: no cluster beat or readout beat since cycle %0d (beat %0d, readout beat %0d)",
                      last_progress, clu_next, vis_index));

    // reset sequence seen at the ports
    if (core_window) begin
      window_edges++;
      if (rst_n)
        since_release++;
      else
        pin_low_cycles++;
      if (window_edges > RESET_GRACE && clu_ready === 1'b0)
        low_confirmed = 1'b1;

      // A pin low long enough to force the request keeps the core in reset for its shortest stay
      // after the synchronized pin rises.
      if (window_edges > RESET_GRACE && (!rst_n || !low_confirmed
          || since_release <= PIN_SYNC + (pin_low_cycles >= CORE_FORCED ? CORE_LONG_STAY : 0))) begin
        no_beat_in_reset: assert (!(clu_valid && clu_ready))
          else fail($sformatf("cluster beat %0d accepted during the reset sequence", clu_next));
        no_ready_in_reset: assert (clu_ready !== 1'b1)
          else fail("clu_ready high during the reset sequence");
      end else if (clu_ready === 1'b1 && rst_n && low_confirmed) begin
        core_window = 1'b0;
        core_checks = 1'b1;
        $display("core out of reset at cycle %0d, clu_ready high %0d cycles after rst_n rose, %0d cycles low",
                 cycle, since_release, pin_low_cycles);
      end
    end

    // beat accepted
    if (clu_valid && clu_ready) begin
      last_progress = cycle;
      clu_next++;
      if (clu_gap_percent > 0 && $urandom_range(99) < clu_gap_percent)
        clu_gap = $urandom_range(clu_gap_max, 1);
    end

    // reset pins
    if (fall_request) begin
      fall_request = 1'b0;
      rst_n <= 1'b0;
      core_window = 1'b1;
      window_edges = 0;
      since_release = 0;
      pin_low_cycles = 0;
      low_confirmed = 1'b0;
      epoch++;
    end

    // next beat
    if (release_request) begin
      release_request = 1'b0;
      rst_n <= 1'b1;
      clu_next = 0;
      vis_index = 0;
      shown = 0;

      // After a pulse shorter than the grace the core may still take a beat and then reset.
      clu_gap = (window_edges < RESET_GRACE) ? RESET_GRACE - window_edges : 0;
      clu_valid <= (clu_limit > 0 && clu_gap == 0);
      clu_data <= clu_mem[0];
    end else if (clu_valid && !clu_ready) begin
      clu_valid <= 1'b1;
    end else if (clu_gap > 0) begin
      clu_gap--;
      clu_valid <= 1'b0;
      clu_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else if (clu_next < clu_limit && !(core_window && window_edges < RESET_GRACE)) begin
      clu_valid <= 1'b1;
      clu_data <= clu_mem[clu_next];
    end else begin
      clu_valid <= 1'b0;
    end

    // readout beat
    if (vis_valid && vis_ready) begin
      last_progress = cycle;
      if (!core_window)
        take_beat();
    end

    // next vis_ready
    if (vis_stall > 0) begin
      vis_stall--;
      vis_ready <= 1'b0;
    end else if (vis_hold) begin
      vis_ready <= 1'b0;
    end else if (vis_mode == VIS_RANDOM) begin
      if ($urandom_range(99) < vis_stall_percent) begin
        vis_stall = random_stall();
        vis_ready <= 1'b0;
      end else begin
        vis_ready <= 1'b1;
      end
    end else if (vis_mode == VIS_HALF) begin
      vis_ready <= 1'($urandom_range(1));
    end else begin
      vis_ready <= 1'b1;
    end
  end

  function automatic int random_stall();
    int pick;
    pick = $urandom_range(99);
    if (pick < 70)
      return $urandom_range(2, 0);
    if (pick < 95)
      return $urandom_range(20, 3);
    return $urandom_range(300, 50);
  endfunction

  function automatic void take_beat();
    int frame;
    int position;
    frame = vis_index / FRAME_BEATS;
    position = vis_index % FRAME_BEATS;
    if (vis_index >= vis_count) begin
      fail($sformatf("readout beat beyond the %0d expected: %h", vis_count, vis_data));
      return;
    end
    if (vis_data !== vis_mem[vis_index]) begin
      fail($sformatf("readout beat %0d (frame %0d bin %0d quad %0d) differs", vis_index, frame,
                     position / 64, position % 64));
      if (shown < SHOW_LIMIT)
        show_mismatch(vis_index, vis_data);
      shown++;
    end

    // readout time of a frame
    if (position == 0)
      frame_first_cycle = cycle;
    if (position == FRAME_BEATS - 1) begin
      readout_cycles = cycle - frame_first_cycle + 1;
      frame_last_cycle = cycle;
    end

    // stall in every phase of the last bin
    if (vis_mode == VIS_LAST_BIN && position + 1 >= 448 && position + 1 < FRAME_BEATS) begin
      int phase;
      int spread;
      phase = position + 1 - 448;
      spread = (frame_count < 64) ? frame_count : 64;
      if (phase % spread == frame % spread)
        vis_stall = 1 + (3 * frame + phase) % 8;
    end
    vis_index++;
  endfunction

  function automatic void show_mismatch(input int index, input logic [255:0] got);
    logic [255:0] want;
    int quad;
    want = vis_mem[index];
    quad = index % 64;
    for (int bank = 0; bank < 4; bank++) begin
      logic [63:0] got_word;
      logic [63:0] want_word;
      got_word = got[64 * bank +: 64];
      want_word = want[64 * bank +: 64];
      if (got_word !== want_word)
        $display("  frame %0d bin %0d quad %0d bank %0d pixel (%0d,%0d): word %h, expected depth %h id %h",
                 index / FRAME_BEATS, (index % FRAME_BEATS) / 64, quad, bank, 2 * (quad % 8) + bank % 2,
                 2 * (quad / 8) + bank / 2, got_word, want_word[55:32], want_word[31:0]);
    end
  endfunction

  // PORT ASSERTIONS
  bit ring_checks = 1'b0;

  core_outputs_known: assert property (@(posedge clk) disable iff (!core_checks)
      !$isunknown({clu_ready, vis_valid, vis_data}))
    else fail("clu_ready, vis_valid or vis_data unknown");

  vis_beat_held: assert property (@(posedge clk) disable iff (core_window || !core_checks)
      vis_valid && !vis_ready |=> vis_valid && $stable(vis_data))
    else fail("readout beat withdrawn or changed before it was accepted");

  ring_outputs_known: assert property (@(posedge ring_clk) disable iff (!ring_checks)
      !$isunknown({ring_out_valid, ring_out_data}))
    else fail("ring_out_valid or ring_out_data unknown");

  // POWER-UP LENGTH
  bit powered = 1'b0;

  always @(posedge rst_n or posedge ring_rst_n) begin
    if (!powered) begin
      powered = 1'b1;
      if ($realtime < POWER_UP_NS)
        fail($sformatf("power-up reset released after %0.1f ns, %0.1f ns asked", $realtime, POWER_UP_NS));
      else
        $display("power-up: both resets low together for %0.1f ns", $realtime);
    end
  end

  // RING WORDS
  function automatic logic [46:0] make_request(input bit write, input int target, input int register,
                                               input logic [31:0] data);
    return {1'b0, 1'b0, write, unit_id, 4'(target), 4'(register), data};
  endfunction

  // Data comes back unchanged for a write and for a target that does not answer.
  function automatic bit echoes_data(input logic [46:0] request);
    return request[44] || (request[39:36] > 4'd7 && request[39:36] < 4'd15);
  endfunction

  function automatic bit expects_error(input logic [46:0] request);
    int target;
    int register;
    bit write;
    target = int'(request[39:36]);
    register = int'(request[35:32]);
    write = request[44];
    if (target == TARGET_TOP)
      return write || register > REG_FRAMES_OUT;
    if (target > 7)
      return 1'b1;
    if (register == REG_CONFIG)
      return 1'b0;
    return write || register > REG_CLUSTER_CYCLES;
  endfunction

  function automatic string request_key(input logic [46:0] request);
    return $sformatf("%h_%h", request[44:32], echoes_data(request) ? request[31:0] : 32'h0);
  endfunction

  function automatic string describe(input logic [46:0] word);
    string text;
    string access;
    access = "read";
    if (word[44])
      access = "write";
    text = $sformatf("%h (%s unit %0d target %0d register %0d", word, access, word[43:40], word[39:36], word[35:32]);
    if (word[45])
      text = {text, " response"};
    if (word[46])
      text = {text, " error"};
    return {text, $sformatf(" data %h)", word[31:0])};
  endfunction

  // OWN REQUESTS
  logic [46:0] own_word [int];
  logic [46:0] own_response [int];
  int own_state [int];
  int own_class [int];
  int own_epoch [int];
  bit own_expect_valid [int];
  logic [31:0] own_expect [int];
  bit live_keys [string];
  int own_next = 0;
  int send_queue [$];                          // requests that came back untaken
  int fg_queue [$];                            // requests of the test sequence
  int outstanding [$];                         // taken, in order
  logic [31:0] config_model [TILES] = '{default: '0};
  bit config_known [TILES] = '{default: 1'b0};
  logic [31:0] tag = 32'h7a00_0000;
  int answered = 0;
  int returned = 0;
  int lost = 0;
  int passed = 0;

  function automatic int new_request(input logic [46:0] word);
    int id;
    id = own_next;
    own_next++;
    own_word[id] = word;
    own_state[id] = OWN_WAIT;
    own_class[id] = CLASS_CERTAIN;
    own_epoch[id] = epoch;
    own_expect_valid[id] = 1'b0;
    own_expect[id] = '0;
    live_keys[request_key(word)] = 1'b1;
    return id;
  endfunction

  function automatic void finish_request(input int id, input int state);
    own_state[id] = state;
    if (state == OWN_DONE)
      answered++;
    else
      lost++;
    if (live_keys.exists(request_key(own_word[id])))
      live_keys.delete(request_key(own_word[id]));
  endfunction

  // RING SIDE STATE
  longint ring_edge = 0;
  int latency = 0;                             // ring_clk cycles from ring_in to ring_out, once measured
  int calibration = 0;
  longint probe_edge = 0;
  logic [46:0] probe_word = '0;
  int slot_kind [HISTORY] = '{default: SLOT_EMPTY};
  logic [46:0] slot_word [HISTORY] = '{default: '0};
  int slot_id [HISTORY] = '{default: -1};
  longint slot_edge [HISTORY] = '{default: -1};
  bit slot_doomed [HISTORY] = '{default: 1'b0};   // sent before a reset was released
  bit slot_maybe [HISTORY] = '{default: 1'b0};    // sent while a reset was settling
  bit slot_closed [HISTORY] = '{default: 1'b0};   // sent while a long ring reset still holds the ring side
  bit slot_opening [HISTORY] = '{default: 1'b0};  // first slot after a long ring reset ends
  int own_streak = 0;
  int burst = 0;

  bit ring_fall_request = 1'b0;
  int ring_low_edges = 0;
  int ring_low_count = 0;
  bit ring_low = 1'b1;                         // ring_rst_n low phase
  longint ring_fall_edge = 0;
  longint ring_relax_until = 64'h7fff_ffff_ffff_ffff;
  longint ring_doom_edge = -1;
  longint ring_open_edge = -1;                 // first slot after a long ring reset
  longint last_fall_edge = 0;
  bit ring_release_request = 1'b0;
  int seen_epoch = 0;
  bit core_low = 1'b1;                         // core reset low phase, seen from the ring side
  bit core_settling = 1'b1;                    // until the core is out of reset, seen from the ring side
  longint core_settle_until = 0;
  longint head_since = 0;
  int head_id = -1;

  function automatic void doom_outstanding();
    foreach (outstanding[i]) begin
      int id;
      id = outstanding[i];
      own_class[id] = CLASS_DOOMED;
      if (own_word[id][39:36] < 4'd8 && own_word[id][35:32] == 4'(REG_CONFIG) && own_word[id][44])
        config_known[int'(own_word[id][39:36])] = 1'b0;
    end
    last_fall_edge = ring_edge;
  endfunction

  function automatic void lose_doomed();
    int kept [$];
    foreach (outstanding[i]) begin
      if (own_class[outstanding[i]] == CLASS_DOOMED)
        finish_request(outstanding[i], OWN_LOST);
      else
        kept.push_back(outstanding[i]);
    end
    outstanding = kept;
  endfunction

  function automatic void drop_stale(ref int queue [$]);
    int kept [$];
    foreach (queue[i]) begin
      if (own_epoch[queue[i]] != epoch)
        finish_request(queue[i], OWN_LOST);
      else
        kept.push_back(queue[i]);
    end
    queue = kept;
  endfunction

  // A request leaves the ring: record what its response must hold.
  function automatic void request_taken(input int id, input int class_of);
    logic [46:0] request;
    int target;
    request = own_word[id];
    target = int'(request[39:36]);
    own_class[id] = class_of;
    if (target < TILES && request[35:32] == 4'(REG_CONFIG)) begin
      if (request[44]) begin
        config_model[target] = request[31:0] & CONFIG_MASK;
        config_known[target] = (class_of == CLASS_CERTAIN);
      end else if (class_of == CLASS_CERTAIN && config_known[target]) begin
        own_expect_valid[id] = 1'b1;
        own_expect[id] = config_model[target];
      end
    end
    outstanding.push_back(id);
  endfunction

  function automatic bit response_matches(input int id, input logic [46:0] response);
    logic [46:0] request;
    request = own_word[id];
    if (response[44:32] != request[44:32])
      return 1'b0;
    return !echoes_data(request) || response[31:0] == request[31:0];
  endfunction

  function automatic void check_response(input int id, input logic [46:0] response);
    logic [46:0] request;
    int target;
    int register;
    request = own_word[id];
    target = int'(request[39:36]);
    register = int'(request[35:32]);
    if (response[46] != expects_error(request))
      fail($sformatf("response %s to request %s: error bit should be %0d", describe(response), describe(request),
                     expects_error(request)));
    if (own_expect_valid[id] && response[31:0] != own_expect[id])
      fail($sformatf("response %s: CONFIG should read %h", describe(response), own_expect[id]));
    if (!request[44] && !expects_error(request)) begin
      if (target == TARGET_TOP && response[31:16] != 16'h0)
        fail($sformatf("response %s: bits 31:16 should read 0", describe(response)));
      if (target < TILES && (register == REG_CONFIG || register == REG_ACTIVE)
          && (response[31:0] & ~CONFIG_MASK) != 0)
        fail($sformatf("response %s: bits 31:17 should read 0", describe(response)));
      if (target < TILES && (register == REG_FRAMES || register == REG_TRIANGLES) && response[31:16] != 16'h0)
        fail($sformatf("response %s: bits 31:16 should read 0", describe(response)));
    end
    if (request[44] && request[39:36] < 4'd8 && request[35:32] == 4'(REG_CONFIG)) begin
      config_model[target] = request[31:0] & CONFIG_MASK;
      config_known[target] = 1'b1;
    end
  endfunction

  // A word of ours that is not the slot's own word must be the oldest answer.
  function automatic void take_response(input logic [46:0] word);
    if (!word[45] || word[43:40] != unit_id) begin
      fail($sformatf("ring_out word %s is neither the slot's word nor a response of this unit", describe(word)));
      return;
    end
    while (outstanding.size() > 0) begin
      int id;
      id = outstanding[0];
      if (response_matches(id, word)) begin
        void'(outstanding.pop_front());
        check_response(id, word);
        own_response[id] = word;
        finish_request(id, OWN_DONE);
        return;
      end
      if (own_class[id] == CLASS_CERTAIN)
        break;
      void'(outstanding.pop_front());
      finish_request(id, OWN_LOST);
    end
    if (outstanding.size() > 0)
      fail($sformatf("response %s out of order, the oldest request is %s", describe(word),
                     describe(own_word[outstanding[0]])));
    else
      fail($sformatf("response %s with no request outstanding (answered twice or replayed)", describe(word)));
  endfunction

  function automatic bit all_certain();
    foreach (outstanding[i])
      if (own_class[outstanding[i]] != CLASS_CERTAIN)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_slot(input int index, input bit out_valid, input logic [46:0] out_word);
    int kind;
    logic [46:0] word;
    bit relaxed;
    kind = slot_kind[index];
    word = slot_word[index];
    relaxed = slot_edge[index] + latency >= ring_fall_edge && slot_edge[index] <= ring_relax_until;
    if (kind == SLOT_PASS || kind == SLOT_PROBE) begin
      if (out_valid && out_word === word) begin
        passed++;
        return;
      end
      if (!relaxed)
        fail($sformatf("ring word %s was not passed on", describe(word)));
      if (out_valid)
        take_response(out_word);
      return;
    end
    if (kind == SLOT_OWN) begin
      int id;
      int class_of;
      id = slot_id[index];

      // the ring side is still in reset: nothing is taken or passed on
      if (slot_closed[index]) begin
        if (out_valid && out_word === word)
          fail($sformatf("request %s passed on while the ring side was in reset", describe(word)));
        else if (out_valid)
          take_response(out_word);
        finish_request(id, OWN_LOST);
        return;
      end
      if (slot_opening[index] && out_valid && out_word === word)
        fail($sformatf("request %s not taken in the first ring_clk cycle after a long ring reset", describe(word)));

      if (out_valid && out_word === word) begin
        if (!relaxed && !slot_maybe[index] && !slot_doomed[index] && !core_settling && all_certain()
            && outstanding.size() < 4)
          fail($sformatf("request %s not taken with %0d unanswered", describe(word), outstanding.size()));
        returned++;
        if (own_epoch[id] == epoch)
          send_queue.push_back(id);
        else
          finish_request(id, OWN_LOST);
        return;
      end
      if (out_valid)
        take_response(out_word);
      class_of = CLASS_CERTAIN;
      if (slot_maybe[index])
        class_of = CLASS_MAYBE;
      if (slot_doomed[index] || slot_edge[index] < last_fall_edge)
        class_of = CLASS_DOOMED;
      request_taken(id, class_of);
      if (all_certain() && outstanding.size() > 4)
        fail($sformatf("request %s taken with %0d unanswered", describe(word), outstanding.size() - 1));
      return;
    end
    if (out_valid)
      take_response(out_word);
  endfunction

  // BACKGROUND RING TRAFFIC
  function automatic logic [3:0] other_unit();
    logic [3:0] unit;
    unit = 4'($urandom_range(15));
    if (unit == unit_id)
      unit = unit + 4'd1;
    return unit;
  endfunction

  function automatic logic [46:0] background_own();
    logic [46:0] word;
    bit write;
    int pick;
    pick = $urandom_range(99);
    write = 1'($urandom_range(1));
    tag++;
    if (pick < 35)
      word = make_request(1'b0, $urandom_range(7), $urandom_range(REG_CLUSTER_CYCLES), $urandom);
    else if (pick < 45)
      word = make_request(1'b0, TARGET_TOP, $urandom_range(REG_FRAMES_OUT), $urandom);
    else if (pick < 65)
      word = make_request(write, $urandom_range(14, 8), $urandom_range(15), tag);
    else if (pick < 72)
      word = make_request(1'b1, TARGET_TOP, $urandom_range(REG_FRAMES_OUT), tag);
    else if (pick < 80)
      word = make_request(1'b1, $urandom_range(7), $urandom_range(REG_CLUSTER_CYCLES, REG_ACTIVE), tag);
    else if (pick < 90)
      word = make_request(write, TARGET_TOP, $urandom_range(15, REG_FRAMES_OUT + 1), tag);
    else
      word = make_request(write, $urandom_range(7), $urandom_range(15, REG_CLUSTER_CYCLES + 1), tag);
    if (live_keys.exists(request_key(word)))
      word = make_request(1'b0, $urandom_range(14, 8), $urandom_range(15), tag);
    return word;
  endfunction

  // RING DRIVER AND CHECKER
  always @(posedge ring_clk) begin
    int index;
    int kind;
    logic [46:0] word;
    int id;
    bit first_own;
    bit sampled_valid;
    logic [46:0] sampled_word;
    ring_edge++;
    first_own = 1'b0;
    kind = SLOT_EMPTY;
    word = 47'({$urandom, $urandom});
    id = -1;
    sampled_valid = ring_out_valid;
    sampled_word = ring_out_data;

    // core reset seen from the ring side
    if (epoch != seen_epoch) begin
      seen_epoch = epoch;
      core_low = 1'b1;
      core_settling = 1'b1;
      core_settle_until = 0;
      doom_outstanding();
      for (int t = 0; t < TILES; t++)
        config_known[t] = 1'b0;
      drop_stale(send_queue);
      drop_stale(fg_queue);
    end
    if (core_low && rst_n) begin
      core_low = 1'b0;
      first_own = (latency > 0);
    end
    if (core_settling && !core_low && !core_window && core_settle_until == 0) begin
      lose_doomed();
      for (int t = 0; t < TILES; t++) begin
        config_model[t] = reset_config(t);
        config_known[t] = 1'b1;
      end
      core_settle_until = ring_edge + 4;
    end
    if (core_settling && core_settle_until != 0 && ring_edge >= core_settle_until)
      core_settling = 1'b0;

    // ring reset
    if (ring_fall_request) begin
      ring_fall_request = 1'b0;
      ring_rst_n <= 1'b0;
      ring_low = 1'b1;
      ring_low_count = 0;
      ring_fall_edge = ring_edge;
      ring_relax_until = 64'h7fff_ffff_ffff_ffff;
      doom_outstanding();
    end else if (ring_low && (ring_release_request || (ring_low_edges > 0 && ring_low_count >= ring_low_edges))) begin
      ring_release_request = 1'b0;
      ring_low_edges = 0;
      ring_rst_n <= 1'b1;
      ring_low = 1'b0;
      ring_relax_until = ring_edge + 12;
      ring_doom_edge = ring_edge + latency + 3;
      first_own = (latency > 0);

      // A pin low long enough to force the request holds the ring side for the synchronizer and its
      // shortest stay. Requests go in every slot up to the first after that: the earlier ones are
      // dropped, and from that one on every request must be taken.
      if (latency > 0 && ring_low_count >= RING_FORCED && !core_low && !core_settling) begin
        ring_open_edge = ring_edge + PIN_SYNC + RING_LONG_STAY;
        ring_relax_until = ring_open_edge - 1;
        burst = PIN_SYNC + RING_LONG_STAY + 1;
      end
    end
    if (ring_low)
      ring_low_count++;
    if (ring_edge == ring_doom_edge)
      lose_doomed();

    // outputs of the slot sent latency cycles ago
    if (latency > 0) begin
      index = int'((ring_edge - latency) % HISTORY);
      if (slot_edge[index] == ring_edge - latency)
        check_slot(index, sampled_valid, sampled_word);
      else if (sampled_valid)
        take_response(sampled_word);
    end else if (calibration == 1) begin
      if (sampled_valid && sampled_word === probe_word) begin
        latency = int'(ring_edge - probe_edge);
        calibration = 2;
        $display("ring latency %0d ring_clk cycles", latency);
      end else if (sampled_valid) begin
        fail($sformatf("ring_out word %s before any request", describe(sampled_word)));
      end else if (ring_edge - probe_edge > 20) begin
        fatal("ring word not passed on within 20 ring_clk cycles");
      end
    end

    // oldest request waits too long
    if (outstanding.size() > 0) begin
      if (outstanding[0] != head_id) begin
        head_id = outstanding[0];
        head_since = ring_edge;
      end
      if (own_class[head_id] != CLASS_CERTAIN && ring_edge - head_since > 100 && !core_settling
          && ring_edge > ring_relax_until) begin
        void'(outstanding.pop_front());
        finish_request(head_id, OWN_LOST);
      end else if (ring_edge - head_since > 600) begin
        fail($sformatf("no response to request %s", describe(own_word[head_id])));
        void'(outstanding.pop_front());
        finish_request(head_id, OWN_LOST);
      end
    end

    // next slot
    if (calibration == 0 && !core_window && !ring_low && ring_edge > ring_relax_until) begin
      calibration = 1;
      ring_checks = 1'b1;
      probe_edge = ring_edge;
      probe_word = {1'b0, 1'b0, 1'b0, other_unit(), 4'h3, 4'h5, 32'hc0de_0001};
      kind = SLOT_PROBE;
      word = probe_word;
    end else if (latency > 0) begin
      if (own_streak >= 3 && burst == 0 && !first_own) begin
        own_streak = 0;
      end else if (first_own || burst > 0 || send_queue.size() > 0 || fg_queue.size() > 0) begin
        kind = SLOT_OWN;
        if (send_queue.size() > 0)
          id = send_queue.pop_front();
        else if (fg_queue.size() > 0)
          id = fg_queue.pop_front();
        else
          id = new_request(background_own());
        if (burst > 0)
          burst--;
      end else if (ring_traffic > 0 && $urandom_range(99) < ring_traffic) begin
        int pick;
        pick = $urandom_range(99);
        if (pick < 4) begin
          burst = 8;
          kind = SLOT_OWN;
          id = new_request(background_own());
        end else if (pick < 40) begin
          kind = SLOT_PASS;
          word = {1'b0, 1'b0, 1'($urandom_range(1)), other_unit(), 40'({$urandom, $urandom})};
        end else if (pick < 55) begin
          kind = SLOT_PASS;
          word = {1'($urandom_range(1)), 1'b1, 1'($urandom_range(1)), 4'($urandom_range(15)),
                  40'({$urandom, $urandom})};
        end else if (outstanding.size() + send_queue.size() < 8) begin
          kind = SLOT_OWN;
          id = new_request(background_own());
        end
      end
      if (kind == SLOT_OWN)
        word = own_word[id];
      if (first_own)
        $display("request %s in the first ring_clk cycle after a reset, at cycle %0d", describe(word), cycle);
      if (kind == SLOT_OWN && ring_edge == ring_open_edge)
        $display("request %s in the first ring_clk cycle after a long ring reset ends, at cycle %0d",
                 describe(word), cycle);
      own_streak = (kind == SLOT_OWN) ? own_streak + 1 : 0;
    end

    index = int'(ring_edge % HISTORY);
    slot_kind[index] = kind;
    slot_word[index] = word;
    slot_id[index] = id;
    slot_edge[index] = ring_edge;
    slot_doomed[index] = ring_low || core_low;
    slot_maybe[index] = core_settling || ring_edge <= ring_relax_until;
    slot_closed[index] = kind == SLOT_OWN && ring_edge < ring_open_edge
                         && ring_edge + PIN_SYNC + RING_LONG_STAY >= ring_open_edge;
    slot_opening[index] = (kind == SLOT_OWN && ring_edge == ring_open_edge);
    ring_in_valid <= (kind != SLOT_EMPTY);
    ring_in_data <= word;
  end

  // RING ACCESS FROM THE TEST SEQUENCE
  task automatic ring_access(input bit write, input int target, input int register, input logic [31:0] data,
                             output logic [46:0] response, output bit ok);
    logic [46:0] word;
    int start_epoch;
    int id;
    word = make_request(write, target, register, data);
    start_epoch = epoch;
    ok = 1'b0;
    response = '0;
    forever begin
      while (live_keys.exists(request_key(word)) && epoch == start_epoch)
        @(posedge ring_clk);
      if (epoch != start_epoch)
        return;
      id = new_request(word);
      fg_queue.push_back(id);
      while (own_state[id] == OWN_WAIT)
        @(posedge ring_clk);
      if (own_state[id] == OWN_DONE) begin
        response = own_response[id];
        ok = 1'b1;
        return;
      end
      if (epoch != start_epoch)
        return;
    end
  endtask

  task automatic ring_read(input int target, input int register, output logic [31:0] data, output bit ok);
    logic [46:0] response;
    ring_access(1'b0, target, register, 32'($urandom), response, ok);
    data = response[31:0];
  endtask

  task automatic ring_write(input int target, input int register, input logic [31:0] data, output bit ok);
    logic [46:0] response;
    ring_access(1'b1, target, register, data, response, ok);
  endtask

  // TEST SEQUENCE STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Wait until tile FRAMES reaches the frame number, so that a new CONFIG applies to that frame.
  task automatic wait_frames(input int tile, input int frame, output bit ok);
    logic [31:0] data;
    ok = 1'b1;
    if (frame == 0)
      return;
    forever begin
      ring_read(tile, REG_FRAMES, data, ok);
      if (!ok || int'(data[15:0]) >= frame)
        return;
      wait_ring(4);
    end
  endtask

  // Send the case frame by frame, writing each configuration change before its frame.
  task automatic stream_case(input bit junk_writes);
    logic [31:0] current [TILES];
    int start_epoch;
    bit ok;
    start_epoch = epoch;
    for (int t = 0; t < TILES; t++)
      current[t] = reset_config(t);
    for (int frame = 0; frame < frame_count; frame++) begin
      for (int t = 0; t < TILES; t++) begin
        logic [31:0] wanted;
        wanted = frame_config(frame, t);
        if (wanted != current[t]) begin
          wait_frames(t, frame, ok);
          if (!ok)
            return;

          // bits that CONFIG does not name are dropped
          if (junk_writes) begin
            logic [31:0] data;
            ring_write(t, REG_CONFIG, wanted | 32'hfffe_0000, ok);
            if (!ok)
              return;
            ring_read(t, REG_CONFIG, data, ok);
            if (!ok)
              return;
            if (data != wanted)
              fail($sformatf("tile %0d CONFIG reads %h after writing %h", t, data, wanted | 32'hfffe_0000));
          end

          ring_write(t, REG_CONFIG, wanted, ok);
          if (!ok)
            return;
          current[t] = wanted;
        end
      end
      if (epoch != start_epoch)
        return;

      // The last frame starts on idle tiles, so that each of its clusters issues one triangle a
      // cycle. The frames before it must have been read out and every tile granted its banks.
      if (exact_spans && frame == frame_count - 1) begin
        while (vis_index < FRAME_BEATS * frame && epoch == start_epoch)
          @(posedge clk);
        wait_cycles(IDLE_SETTLE);
        if (epoch != start_epoch)
          return;
      end
      if (frame_end_index(frame) > clu_limit)
        clu_limit = frame_end_index(frame);
    end
  endtask

  // Beats of frame 0 may go before the stream task starts when frame 0 keeps the reset configuration.
  function automatic int first_limit();
    for (int frame = 0; frame < frame_count; frame++)
      for (int t = 0; t < TILES; t++)
        if (frame_config(frame, t) != ((frame == 0) ? reset_config(t) : frame_config(frame - 1, t)))
          return int'(frame_mem[frame]);
    return exact_spans ? int'(frame_mem[frame_count - 1]) : clu_count;
  endfunction

  // First cluster boundary at or after a beat, walking from a frame start.
  function automatic int cluster_boundary(input int start, input int beat);
    int index;
    index = start;
    while (index < beat && index < clu_count) begin
      logic [255:0] header;
      header = clu_mem[index];
      if (header[108])
        index = index + 1;
      else
        index = index + 1 + (int'(header[61:56]) + 6) / 7 + (int'(header[67:62]) + 35) / 36;
    end
    return (index < clu_count) ? index : clu_count;
  endfunction

  // The beat held at the fall stays presented, and the next case starts in the first cycle after release.
  task automatic core_reset(input int low_cycles, input string next_case, input int next_limit);
    @(negedge clk);
    fall_request = 1'b1;
    @(negedge clk);
    clu_limit = (clu_next < clu_count) ? clu_next + 1 : clu_count;
    if (next_case != "")
      load_case(next_case);
    repeat (low_cycles - 1)
      @(negedge clk);
    clu_limit = (next_limit < 0) ? first_limit() : next_limit;
    release_request = 1'b1;
    @(negedge clk);
  endtask

  task automatic ring_reset(input int low_edges);
    @(negedge ring_clk);
    ring_low_edges = low_edges;
    ring_fall_request = 1'b1;
    @(negedge ring_clk);
    while (ring_low)
      @(negedge ring_clk);
  endtask

  task automatic wait_core_ready();
    while (core_window)
      @(posedge clk);
  endtask

  task automatic wait_readout(input int beats);
    while (vis_index < beats)
      @(posedge clk);
  endtask

  task automatic wait_beats(input int beats);
    while (clu_next < beats)
      @(posedge clk);
  endtask

  task automatic wait_ring_idle();
    int saved;
    saved = ring_traffic;
    ring_traffic = 0;
    while (outstanding.size() > 0 || send_queue.size() > 0 || fg_queue.size() > 0 || burst > 0)
      @(posedge ring_clk);
    wait_ring(2 * latency + 2);
    ring_traffic = saved;
  endtask

  task automatic expect_register(input int target, input int register, input logic [31:0] wanted, input string name);
    logic [31:0] data;
    bit ok;
    ring_read(target, register, data, ok);
    if (!ok)
      fail($sformatf("%s of target %0d not read", name, target));
    else if (data != wanted)
      fail($sformatf("%s of target %0d reads %h, expected %h", name, target, data, wanted));
  endtask

  int jobs = 0;                                // ring accesses running in parallel

  task automatic wait_jobs();
    while (jobs > 0)
      @(posedge ring_clk);
  endtask

  task automatic check_tile_reset(input int tile);
    expect_register(tile, REG_CONFIG, reset_config(tile), "CONFIG after reset");
    expect_register(tile, REG_ACTIVE, reset_config(tile), "ACTIVE after reset");
    jobs--;
  endtask

  task automatic check_reset_values();
    for (int t = 0; t < TILES; t++) begin
      automatic int tile = t;
      jobs++;
      fork
        check_tile_reset(tile);
      join_none
    end
    wait_jobs();
  endtask

  task automatic check_tile_counters(input int tile);
    expect_register(tile, REG_TRIANGLES, status_mem[tile], "TRIANGLES");
    expect_register(tile, REG_FRAMES, 32'(frame_count), "FRAMES");
    expect_register(tile, REG_CONFIG, frame_config(frame_count - 1, tile), "CONFIG");
    expect_register(tile, REG_ACTIVE, frame_config(frame_count - 1, tile), "ACTIVE");
    if (cycles_mem[tile] != '1) begin
      logic [31:0] data;
      bit ok;
      ring_read(tile, REG_CLUSTER_CYCLES, data, ok);
      if (!ok)
        fail($sformatf("CLUSTER_CYCLES of tile %0d not read", tile));
      else if (span_exact(tile) && data[15:0] != cycles_mem[tile][15:0])
        fail($sformatf("tile %0d CLUSTER_CYCLES span %0d, expected %0d: one triangle a cycle on an idle tile",
                       tile, data[15:0], cycles_mem[tile][15:0]));
      else if (data[15:0] < cycles_mem[tile][15:0] || data[31:16] == 16'd0)
        fail($sformatf("tile %0d CLUSTER_CYCLES span %0d gap %0d, the last cluster needs a span of %0d and a gap",
                       tile, data[15:0], data[31:16], cycles_mem[tile][15:0]));
    end
    jobs--;
  endtask

  // Every beat read out, then the counters against the case.
  task automatic finish_case();
    wait_readout(vis_count);
    wait_cycles(300);
    for (int t = 0; t < TILES; t++) begin
      automatic int tile = t;
      jobs++;
      fork
        check_tile_counters(tile);
      join_none
    end
    expect_register(TARGET_TOP, REG_DROPPED, status_mem[8], "DROPPED");
    expect_register(TARGET_TOP, REG_FRAMES_OUT, 32'(frame_count), "FRAMES_OUT");
    wait_jobs();
    if (vis_index != vis_count)
      fail($sformatf("%0d readout beats, expected %0d", vis_index, vis_count));
    $display("case %s: %0d readout beats compared, %0d differ", case_name, vis_index, shown);
  endtask

  task automatic print_figures();
    logic [31:0] data;
    bit ok;
    int span;
    int gap;
    span = 0;
    gap = 0;
    for (int t = 0; t < TILES; t++) begin
      ring_read(t, REG_CLUSTER_CYCLES, data, ok);
      $display("tile %0d CLUSTER_CYCLES span %0d gap %0d", t, data[15:0], data[31:16]);

      // the last cluster has 48 triangles, issued one a cycle at best
      if (data[15:0] < 16'd47 || data[31:16] == 16'd0)
        fail($sformatf("tile %0d CLUSTER_CYCLES %h below the least possible", t, data));
      if (int'(data[15:0]) > span)
        span = int'(data[15:0]);
      if (int'(data[31:16]) > gap)
        gap = int'(data[31:16]);
    end
    $display("FIGURE readout_cycles %0d", readout_cycles);
    $display("FIGURE cluster_cycles %0d", span);
    $display("FIGURE cluster_gap_cycles %0d", gap);
  endtask

  task automatic end_run();
    wait_ring_idle();
    $display("ring: %0d requests answered, %0d returned untaken, %0d lost in resets, %0d other words passed",
             answered, returned, lost, passed);
    $display("%0d clk cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Load a case and let its first frames go as soon as the core takes them.
  task automatic prepare_case(input string name);
    load_case(name);
    clu_limit = first_limit();
  endtask

  // First power-up reset of both domains, the ring side released first.
  task automatic power_up();
    #(POWER_UP_NS);
    @(negedge ring_clk);
    ring_release_request = 1'b1;
    wait_ring(3);
    @(negedge clk);
    release_request = 1'b1;
    wait_core_ready();
    while (latency == 0)
      @(posedge ring_clk);
  endtask

  // TESTS
  task automatic run_plain(input string name, input bit junk_writes);
    prepare_case(name);
    power_up();
    stream_case(junk_writes);
    finish_case();
  endtask

  task automatic run_workload();
    prepare_case("workload");
    power_up();
    stream_case(1'b0);
    finish_case();
    print_figures();
  endtask

  task automatic run_half_ready();
    prepare_case("workload");
    power_up();
    stream_case(1'b0);
    finish_case();
    $display("FIGURE readout_cycles_half_ready %0d", readout_cycles);
    $display("readout at half ready: %0.2f cycles a beat", real'(readout_cycles) / FRAME_BEATS);
  endtask

  task automatic run_frames();
    int held_frame;
    int release_cycle;
    prepare_case("frames");
    power_up();
    fork
      stream_case(1'b0);
    join_none

    // hold one readout until two later frame ends wait for the banks
    held_frame = (frame_count > 4) ? 1 : 0;
    wait_readout(held_frame * FRAME_BEATS + 100);
    @(negedge clk);
    vis_hold = 1'b1;
    release_cycle = int'(cycle) + 8000;
    while (clu_next < frame_end_index((held_frame + 2 < frame_count) ? held_frame + 2 : frame_count - 1)
           && int'(cycle) < release_cycle)
      @(posedge clk);
    wait_cycles(2000);
    $display("readout held for frame %0d until cycle %0d, beats sent %0d", held_frame, cycle, clu_next);
    @(negedge clk);
    vis_hold = 1'b0;
    finish_case();
  endtask

  // PAUSES INSIDE CLUSTERS
  localparam int PAUSE_SEND_CYCLES = 2000;     // to send the beats before a pause
  localparam int PAUSE_READOUT_CYCLES = 1200;  // from the pause to the frame's last readout beat
  localparam int PAUSE_ISSUE_CYCLES = 1500;    // from the pause to the TRIANGLES figure

  function automatic int pause_field(input int pause, input int field);
    return int'(pause_mem[1 + PAUSE_WORDS * pause + field]);
  endfunction

  task automatic check_pause_triangles(input int pause, input int tile, input longint start);
    logic [31:0] data;
    logic [31:0] wanted;
    bit ok;
    wanted = 32'(pause_field(pause, 2 + tile));
    forever begin
      ring_read(tile, REG_TRIANGLES, data, ok);
      if (ok && data == wanted)
        break;
      if (cycle > start + PAUSE_ISSUE_CYCLES) begin
        fail({$sformatf("pause at beat %0d: tile %0d TRIANGLES reads %0d after %0d cycles, expected %0d,",
                        pause_field(pause, 0), tile, data, cycle - start, wanted),
              " so a whole cluster accepted before the pause was not issued"});
        break;
      end
      wait_ring(4);
    end
    jobs--;
  endtask

  // The sender stops after the pause's beats, often inside a cluster. Every frame end
  // accepted before must be read out, and every whole cluster issued, within a bound.
  task automatic check_pause(input int pause);
    int sent;
    int readout;
    longint start;
    sent = pause_field(pause, 0);
    readout = pause_field(pause, 1);
    @(negedge clk);
    clu_limit = sent;
    start = cycle;
    while (clu_next < sent && cycle < start + PAUSE_SEND_CYCLES)
      @(posedge clk);
    if (clu_next < sent) begin
      fail($sformatf("pause at beat %0d: %0d beats accepted in %0d cycles", sent, clu_next, PAUSE_SEND_CYCLES));
      return;
    end

    // frames
    start = cycle;
    while (vis_index < readout && cycle < start + PAUSE_READOUT_CYCLES)
      @(posedge clk);
    if (vis_index < readout)
      fail({$sformatf("pause at beat %0d: %0d of %0d readout beats after %0d cycles,", sent, vis_index, readout,
                      PAUSE_READOUT_CYCLES), " so a frame end accepted before the pause was not read out"});
    else
      $display("pause at beat %0d from cycle %0d: %0d readout beats after %0d cycles", sent, start, readout,
               cycle - start);

    // clusters
    for (int t = 0; t < TILES; t++) begin
      automatic int tile = t;
      jobs++;
      fork
        check_pause_triangles(pause, tile, start);
      join_none
    end
    wait_jobs();
  endtask

  // After a core reset, a case whose sender pauses, then the whole case checked.
  task automatic run_pauses();
    core_reset(16, "pauses", 0);
    wait_core_ready();
    for (int pause = 0; pause < pause_count; pause++)
      check_pause(pause);
    @(negedge clk);
    clu_limit = clu_count;
    finish_case();
  endtask

  // QUAD RATE
  // The quad_rate case holds four pairs of frames, each a cluster of 48 one-quad triangles for one
  // tile and then the same cluster with larger triangles, followed by two pairs of an empty frame
  // and a frame for tile 7 that wait back to back for the readout.
  localparam int RATE_PAIRS = 4;
  localparam int RATE_WAITS = 2;
  localparam int RATE_IDLE = 21;               // idle readout cycles between waiting frames, before tile 7 quads
  localparam int BANK_CLEAR = 64;              // cycles of the bank clear after a core reset

  string rate_names [RATE_PAIRS] = '{"two-quad groups", "four-quad groups", "sixteen-quad groups",
                                     "one sixteen-quad group"};
  int rate_extra [RATE_PAIRS] = '{24, 72, 360, 75};       // quads beyond the twin's 48
  int rate_tile_quads [RATE_WAITS] = '{64, 111};           // tile 7 quads in the second frame

  // Frames first to last go to idle tiles once the frames before them are read out.
  task automatic send_to_idle(input int first, input int last, output longint start, output int taken);
    wait_readout(FRAME_BEATS * first);
    wait_cycles(IDLE_SETTLE);
    @(negedge clk);
    clu_limit = frame_end_index(last);
    while (clu_next == int'(frame_mem[first]))
      @(negedge clk);
    start = cycle;
    while (clu_next < clu_limit)
      @(negedge clk);
    taken = int'(cycle - start) + 1;
  endtask

  // Cycles from the frame's first beat to its first readout beat, with vis_ready high. The
  // beats must go on consecutive cycles, as they do for the twin.
  task automatic frame_latency(input int frame, output int latency);
    longint start;
    int taken;
    int beats;
    send_to_idle(frame, frame, start, taken);
    beats = frame_end_index(frame) - int'(frame_mem[frame]);
    if (taken != beats)
      fail($sformatf("quad rate: the %0d beats of frame %0d taken in %0d cycles", beats, frame, taken));
    wait_readout(FRAME_BEATS * frame + 1);
    latency = int'(frame_first_cycle - start);
  endtask

  // After a core reset, each pair's second frame must be read out exactly its extra quads later
  // than its twin, and frames that wait back to back leave 21 idle cycles and one for each quad of
  // tile 7.
  task automatic run_quad_rate();
    core_reset(16, "quad_rate", 0);
    wait_core_ready();
    wait_cycles(BANK_CLEAR);
    for (int pair = 0; pair < RATE_PAIRS; pair++) begin
      int twin;
      int latency;
      frame_latency(2 * pair, twin);
      frame_latency(2 * pair + 1, latency);
      $display("quad rate, %s: first vis_valid %0d cycles after the twin's (%0d and %0d cycles), %0d extra quads",
               rate_names[pair], latency - twin, latency, twin, rate_extra[pair]);
      if (latency - twin != rate_extra[pair])
        fail($sformatf("quad rate, %s: first vis_valid %0d cycles after the twin's, %0d expected", rate_names[pair],
                       latency - twin, rate_extra[pair]));
    end
    for (int wait_pair = 0; wait_pair < RATE_WAITS; wait_pair++) begin
      int frame;
      int idle;
      longint start;
      int taken;
      frame = 2 * RATE_PAIRS + 2 * wait_pair;
      send_to_idle(frame, frame + 1, start, taken);
      wait_readout(FRAME_BEATS * (frame + 1) + 1);
      idle = int'(frame_first_cycle - frame_last_cycle) - 1;
      $display("quad rate, back to back with %0d quads in tile 7: %0d idle cycles between the frames",
               rate_tile_quads[wait_pair], idle);
      if (idle != RATE_IDLE + rate_tile_quads[wait_pair])
        fail($sformatf("quad rate, back to back with %0d quads in tile 7: %0d idle cycles, %0d expected",
                       rate_tile_quads[wait_pair], idle, RATE_IDLE + rate_tile_quads[wait_pair]));
    end
    finish_case();
  endtask

  int junk_tiles = 0;

  // A tile that has started the last frame takes a CONFIG for a frame that never comes.
  task automatic write_junk_config(input int tile, input longint deadline);
    logic [31:0] data;
    bit ok;
    forever begin
      ring_read(tile, REG_FRAMES, data, ok);
      if (ok && int'(data[15:0]) >= frame_count) begin
        ring_write(tile, REG_CONFIG, 32'((tile + 3) << 8) | 32'(7 - tile), ok);
        junk_tiles++;
        break;
      end
      if (!ok || cycle > deadline)
        break;
      wait_ring(4);
    end
    jobs--;
  endtask

  task automatic hold_readout(input int start_epoch, input int beat);
    while (vis_index < beat && epoch == start_epoch)
      @(posedge clk);
    @(negedge clk);
    if (epoch == start_epoch)
      vis_hold = 1'b1;
  endtask

  // Mid-frame core resets with ring traffic running, then a whole case checked exactly.
  task automatic run_core_reset();
    int half;
    prepare_case("reset_pre");
    half = cluster_boundary(int'(frame_mem[frame_count - 1]),
                            int'(frame_mem[frame_count - 1]) + (clu_count - int'(frame_mem[frame_count - 1])) / 2);
    clu_limit = half;
    power_up();
    for (int round = 0; round < 2; round++) begin
      // the first reset meets a readout beat held by vis_ready
      if (round == 0)
        fork
          hold_readout(epoch, 100);
        join_none

      // CONFIG changed, so that only the reset restores it
      junk_tiles = 0;
      for (int t = 0; t < TILES; t++) begin
        automatic int tile = t;
        jobs++;
        fork
          write_junk_config(tile, cycle + 3000);
        join_none
      end
      wait_jobs();

      // the last frame half sent, the stream running again
      @(negedge clk);
      clu_limit = clu_count;
      wait_beats(half + 8);
      $display("core reset %0d at cycle %0d: beat %0d of %0d sent, readout beat %0d, %0d requests outstanding",
               round, cycle, clu_next, clu_count, vis_index, outstanding.size());
      $display("CONFIG changed in %0d tiles before the reset", junk_tiles);

      // a short pulse first: the core enters reset only after rst_n is high again
      if (round == 0) begin
        core_reset(3, "", half);
        vis_hold = 1'b0;
      end else
        core_reset(120, "stalls", -1);
      wait_core_ready();

      // rst_n falls again while the ring side still acknowledges the last reset, and stays low
      // long enough for the forced request
      if (round == 1) begin
        $display("core reset at cycle %0d, right after the last one", cycle);
        core_reset(CORE_FORCED + 8, "", -1);
        wait_core_ready();
      end
      check_reset_values();
    end
    stream_case(1'b0);
    finish_case();
  endtask

  // Tile register reads queued for consecutive ring slots, each (target, register) not already live.
  task automatic tile_burst(input int count);
    for (int k = 0; k < count; k++) begin
      logic [46:0] word;
      word = make_request(1'b0, k % TILES, REG_FRAMES + (k / TILES) % 3, 32'($urandom));
      if (!live_keys.exists(request_key(word)))
        send_queue.push_back(new_request(word));
    end
  endtask

  // Ring reset a few ring_clk cycles after a burst, so that taken requests are still in flight.
  task automatic burst_reset(input int delay, input int low_edges);
    wait_ring_idle();
    @(negedge ring_clk);
    tile_burst(8);
    wait_ring(latency + delay);
    $display("ring reset %0d ring_clk cycles after a burst at cycle %0d, %0d requests outstanding", delay, cycle,
             outstanding.size());
    ring_reset(low_edges);
  endtask

  // Ring resets in mid ring traffic while the case streams.
  task automatic run_ring_reset();
    prepare_case("config");
    power_up();
    fork
      stream_case(1'b0);
    join_none
    wait_beats(clu_count / 3);
    tile_burst(6);
    wait_ring(latency + 2);
    $display("ring reset 0 at cycle %0d, %0d requests outstanding", cycle, outstanding.size());
    ring_reset(12);
    wait_beats(2 * clu_count / 3);
    tile_burst(6);
    wait_ring(latency + 4);
    $display("ring reset 1 at cycle %0d, %0d requests outstanding", cycle, outstanding.size());
    ring_reset(3);
    for (int delay = 0; delay < 8; delay++)
      burst_reset(delay, 3 + 4 * (delay % 3));
    finish_case();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    // unit strap of the checked case
    case (test_name)
      "core_reset": strap_unit("stalls");
      "ring_reset": strap_unit("config");
      "half_ready": strap_unit("workload");
      default: strap_unit(test_name);
    endcase

    case (test_name)
      "workload": begin
        run_workload();
      end
      "half_ready": begin
        vis_mode = VIS_HALF;
        run_half_ready();
      end
      "stalls": begin
        clu_gap_percent = 20;
        clu_gap_max = 12;
        vis_mode = VIS_RANDOM;
        vis_stall_percent = 8;
        ring_traffic = 60;
        run_plain("stalls", 1'b0);
      end
      "core_reset": begin
        clu_gap_percent = 10;
        clu_gap_max = 6;
        vis_mode = VIS_RANDOM;
        vis_stall_percent = 4;
        ring_traffic = 70;
        run_core_reset();
      end
      "ring_reset": begin
        vis_mode = VIS_RANDOM;
        vis_stall_percent = 2;
        ring_traffic = 80;
        run_ring_reset();
      end
      "hazards", "geometry", "small_clusters": begin
        ring_traffic = 20;
        run_plain(test_name, 1'b0);
      end
      "malformed": begin
        clu_gap_percent = 15;
        clu_gap_max = 4;
        ring_traffic = 20;
        run_plain(test_name, 1'b0);
      end
      "frames": begin
        ring_traffic = 30;
        run_frames();
        run_pauses();
        run_quad_rate();
      end
      "config": begin
        vis_mode = VIS_RANDOM;
        vis_stall_percent = 2;
        ring_traffic = 40;
        run_plain(test_name, 1'b1);
      end
      "short_frames": begin
        vis_mode = VIS_LAST_BIN;
        ring_traffic = 20;
        run_plain(test_name, 1'b0);
      end
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
