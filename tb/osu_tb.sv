`timescale 1ns/1ps

module osu_tb;

  localparam int MAX_CHUNKS = 32;
  localparam int MAX_ELEMENTS = MAX_CHUNKS * 1024;
  localparam int MAX_FLITS = MAX_CHUNKS * 64;
  localparam int MAX_BEATS = MAX_CHUNKS * 128;
  localparam int MAX_RUNS = 64;
  localparam int MAX_PRINTED = 40;

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ERRORS = 12'h00C;
  localparam logic [11:0] A_CONSTS = 12'h010;
  localparam logic [11:0] A_FIRST = 12'h038;
  localparam logic [11:0] A_NUM = 12'h03C;
  localparam logic [31:0] ID_VALUE = 32'h05D0_0001;

  // STATUS bits
  localparam int S_BUSY = 0;
  localparam int S_PENDING = 1;
  localparam int S_DONE = 2;
  localparam int S_CLK_RESET = 3;
  localparam int S_CANCELLED = 4;

  // send queue entries: the flit offset in bits 23:0, and flags for the data that the flit carries
  localparam int SEND_OFFSET = 32'h00FF_FFFF;
  localparam int SEND_STEP1 = 32'h0100_0000;   // gradients of vector step 1, else step 0
  localparam int SEND_BAD = 32'h0200_0000;     // gradients inverted, for flits that must be dropped

  // send orders
  localparam int ORDER_IN = 0;
  localparam int ORDER_SHUFFLE = 1;
  localparam int ORDER_STRAGGLE = 2;
  localparam int ORDER_EVENODD = 3;
  localparam int ORDER_FAR_HEAD = 4;

  // CLOCKS AND RESETS
  real period_ns = 0.9375;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  // Both resets fall at 0.1 ns, ahead of the first clock edges. A simulated
  // asynchronous reset acts on its falling edge only, so a reset held low from
  // time 0 would leave a netlist's random start states in the reset
  // synchronizers until their first clock edge.
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  longint cycle = 0;

  initial begin
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk phase is chosen so that its edges never meet clk edges
  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // PORTS
  logic grad_valid = 1'b0;
  logic [255:0] grad_data = '0;
  logic [23:0] grad_offset = '0;
  wire grad_credit;
  wire grad_active;
  wire ag_valid;
  wire [255:0] ag_data;
  wire [23:0] ag_offset;
  logic ag_credit = 1'b0;
  wire ag_active;
  logic st_in_valid = 1'b0;
  wire st_in_ready;
  logic [511:0] st_in_data = '0;
  wire st_active;
  wire st_out_valid;
  logic st_out_ready = 1'b0;
  wire [511:0] st_out_data;
  wire [24:0] st_out_offset;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [44:0] scan_in = '0;
  wire [44:0] scan_out;

  osu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .grad_valid(grad_valid),
    .grad_data(grad_data),
    .grad_offset(grad_offset),
    .grad_credit(grad_credit),
    .grad_active(grad_active),
    .ag_valid(ag_valid),
    .ag_data(ag_data),
    .ag_offset(ag_offset),
    .ag_credit(ag_credit),
    .ag_active(ag_active),
    .st_in_valid(st_in_valid),
    .st_in_ready(st_in_ready),
    .st_in_data(st_in_data),
    .st_active(st_active),
    .st_out_valid(st_out_valid),
    .st_out_ready(st_out_ready),
    .st_out_data(st_out_data),
    .st_out_offset(st_out_offset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHECK REPORTING
  string test_name = "workload";
  int error_count = 0;

  function automatic void fail(string what);
    error_count++;
    if (error_count <= MAX_PRINTED)
      $display("[%0.3f ns, cycle %0d] ERROR %s", $realtime, cycle, what);
    if (error_count == MAX_PRINTED)
      $display("further errors are counted but not printed");
  endfunction

  task automatic finish_test();
    if (error_count == 0) begin
      $display("test %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  // Each model draws from its own xorshift state, so runs repeat exactly in every simulator.
  int unsigned seed = 1;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(ref int unsigned state, input int pct);
    return (next_random(state) % 100) < pct;
  endfunction

  function automatic int pick(ref int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % unsigned'(high - low + 1));
  endfunction

  // VECTORS
  string case_name = "";
  int case_first = 0;
  int case_num = 0;
  int case_steps = 0;
  logic [31:0] meta [0:2];
  logic [31:0] consts0 [0:9];
  logic [31:0] consts1 [0:9];
  logic [15:0] grad0 [0:MAX_ELEMENTS-1];
  logic [15:0] grad1 [0:MAX_ELEMENTS-1];
  logic [63:0] state_in0 [0:MAX_ELEMENTS-1];
  logic [63:0] state_in1 [0:MAX_ELEMENTS-1];
  logic [63:0] state_out0 [0:MAX_ELEMENTS-1];
  logic [63:0] state_out1 [0:MAX_ELEMENTS-1];
  logic [15:0] weight0 [0:MAX_ELEMENTS-1];
  logic [15:0] weight1 [0:MAX_ELEMENTS-1];

  string FILES [0:4] = '{"consts.hex", "grad.hex", "state_in.hex", "state_out.hex", "weight.hex"};

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic int count_lines(string path);
    int fd;
    int lines;
    string text;
    lines = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    while ($fgets(text, fd) != 0)
      if (text.len() > 1 && text.substr(0, 1) != "//")
        lines++;
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_case(string name);
    string dir;
    string prefix;
    int base;
    case_name = name;
    dir = {"tests/cases/", name, "/"};
    if (!file_exists({dir, "meta.hex"})) begin
      fail({"missing vectors: ", dir, "meta.hex"});
      finish_test();
    end
    $readmemh({dir, "meta.hex"}, meta);
    case_first = int'(meta[0]);
    case_num = int'(meta[1]);
    case_steps = int'(meta[2]);
    if (case_num < 1 || case_num > MAX_CHUNKS || case_steps < 1) begin
      fail($sformatf("case %s: unusable meta.hex (FIRST %0d, NUM %0d, steps %0d)", name, case_first, case_num,
                     case_steps));
      finish_test();
    end
    if (case_steps > 2)
      case_steps = 2;
    base = file_exists({dir, "step0_consts.hex"}) ? 0 : 1;
    for (int k = 0; k < case_steps; k++) begin
      prefix = $sformatf("%sstep%0d_", dir, k + base);
      foreach (FILES[f])
        if (count_lines({prefix, FILES[f]}) < (f == 0 ? 10 : case_num * 1024)) begin
          fail({"missing or short vector file: ", prefix, FILES[f]});
          finish_test();
        end
      if (k == 0) begin
        $readmemh({prefix, "consts.hex"}, consts0);
        $readmemh({prefix, "grad.hex"}, grad0);
        $readmemh({prefix, "state_in.hex"}, state_in0);
        $readmemh({prefix, "state_out.hex"}, state_out0);
        $readmemh({prefix, "weight.hex"}, weight0);
      end else begin
        $readmemh({prefix, "consts.hex"}, consts1);
        $readmemh({prefix, "grad.hex"}, grad1);
        $readmemh({prefix, "state_in.hex"}, state_in1);
        $readmemh({prefix, "state_out.hex"}, state_out1);
        $readmemh({prefix, "weight.hex"}, weight1);
      end
    end
    $display("case %s: FIRST %0d, NUM %0d, %0d steps", name, case_first, case_num, case_steps);
  endtask

  function automatic logic [31:0] const_of(int k, int i);
    return k == 0 ? consts0[i] : consts1[i];
  endfunction

  function automatic logic [15:0] grad_of(int k, int i);
    return k == 0 ? grad0[i] : grad1[i];
  endfunction

  function automatic logic [63:0] state_in_of(int k, int i);
    return k == 0 ? state_in0[i] : state_in1[i];
  endfunction

  function automatic logic [63:0] state_out_of(int k, int i);
    return k == 0 ? state_out0[i] : state_out1[i];
  endfunction

  function automatic logic [15:0] weight_of(int k, int i);
    return k == 0 ? weight0[i] : weight1[i];
  endfunction

  // RUNS
  // A run is one accepted START. Runs are numbered in start order and never reused.
  int runs_started = 0;
  int run_step [0:MAX_RUNS-1];
  int run_first [0:MAX_RUNS-1];
  int run_num [0:MAX_RUNS-1];
  bit run_complete [0:MAX_RUNS-1];
  longint run_done_cycle [0:MAX_RUNS-1];
  int run_sent_at_done [0:MAX_RUNS-1];       // flits sent when the run's last output left
  int sent_total = 0;                       // flits sent by the gradient link sender
  real run_throughput [0:MAX_RUNS-1];
  real run_window_start_ns [0:MAX_RUNS-1];
  real run_window_end_ns [0:MAX_RUNS-1];

  // SCOREBOARD
  int out_run = 0;                          // oldest run whose outputs are awaited
  bit beat_seen [0:MAX_BEATS-1];
  bit flit_seen [0:MAX_FLITS-1];
  int beat_order [0:MAX_BEATS-1];
  int flit_order [0:MAX_FLITS-1];
  longint beat_cycle [0:MAX_BEATS-1];
  real beat_time [0:MAX_BEATS-1];
  int beat_count = 0;
  int flit_count = 0;
  int pairs_checked = 0;
  int beats_total = 0;
  int flits_total = 0;
  longint last_output_cycle = 0;
  longint grad_sample_cycle [int];          // edge at which each flit offset was last taken
  int latency_worst = 0;
  int latency_worst_offset = 0;
  int latency_count = 0;

  function automatic void scoreboard_clear();
    for (int i = 0; i < MAX_BEATS; i++)
      beat_seen[i] = 1'b0;
    for (int i = 0; i < MAX_FLITS; i++)
      flit_seen[i] = 1'b0;
    beat_count = 0;
    flit_count = 0;
    pairs_checked = 0;
  endfunction

  function automatic void check_pairs();
    int f;
    while (pairs_checked < flit_count && 2 * pairs_checked + 1 < beat_count) begin
      f = flit_order[pairs_checked];
      if (beat_order[2 * pairs_checked] != 2 * f || beat_order[2 * pairs_checked + 1] != 2 * f + 1)
        fail($sformatf("run %0d: output order: all-gather flit %0d is flit %0d of the step but state-out beats %0d and %0d are local beats %0d and %0d",
                       out_run, pairs_checked, f, 2 * pairs_checked, 2 * pairs_checked + 1,
                       beat_order[2 * pairs_checked], beat_order[2 * pairs_checked + 1]));
      pairs_checked++;
    end
  endfunction

  function automatic void try_complete();
    int r;
    int total;
    int edge_beats;
    r = out_run;
    if (beat_count != run_num[r] * 128 || flit_count != run_num[r] * 64)
      return;
    total = beat_count;
    edge_beats = total / 8;
    if (beat_cycle[total - edge_beats] > beat_cycle[edge_beats])
      run_throughput[r] = 100.0 * real'(total - 2 * edge_beats) /
                          real'(beat_cycle[total - edge_beats] - beat_cycle[edge_beats]);
    else
      run_throughput[r] = 0.0;
    run_window_start_ns[r] = beat_time[edge_beats];
    run_window_end_ns[r] = beat_time[total - edge_beats];
    run_complete[r] = 1'b1;
    run_done_cycle[r] = cycle;
    run_sent_at_done[r] = sent_total;
    $display("[%0.3f ns] run %0d (step %0d) outputs complete: %0d beats, %0d flits", $realtime, r, run_step[r],
             beat_count, flit_count);
    out_run++;
    scoreboard_clear();
  endfunction

  function automatic void take_state_out(int offset, logic [511:0] data);
    int r;
    int local_beat;
    logic [63:0] expected;
    r = out_run;
    beats_total++;
    last_output_cycle = cycle;
    if (r >= runs_started) begin
      fail($sformatf("state-out beat %0d while no step output is due", offset));
      return;
    end
    local_beat = offset - run_first[r] * 128;
    if (local_beat < 0 || local_beat >= run_num[r] * 128) begin
      fail($sformatf("run %0d: state-out offset %0d outside the step", r, offset));
      return;
    end
    if (beat_seen[local_beat]) begin
      fail($sformatf("run %0d: state-out beat %0d repeated", r, offset));
      return;
    end
    beat_seen[local_beat] = 1'b1;
    beat_order[beat_count] = local_beat;
    beat_cycle[beat_count] = cycle;
    beat_time[beat_count] = $realtime;
    beat_count++;
    for (int i = 0; i < 8; i++) begin
      expected = state_out_of(run_step[r], local_beat * 8 + i);
      if (data[64 * i +: 64] !== expected)
        fail($sformatf("run %0d: state-out beat %0d element %0d: expected %016h, seen %016h", r, offset, i,
                           expected, data[64 * i +: 64]));
    end
    check_pairs();
    try_complete();
  endfunction

  function automatic void take_all_gather(int offset, logic [255:0] data);
    int r;
    int local_flit;
    int latency;
    logic [15:0] expected;
    r = out_run;
    flits_total++;
    last_output_cycle = cycle;
    if (grad_sample_cycle.exists(offset)) begin
      latency = int'(cycle - 1 - grad_sample_cycle[offset]);
      latency_count++;
      if (latency > latency_worst) begin
        latency_worst = latency;
        latency_worst_offset = offset;
      end
    end
    if (r >= runs_started) begin
      fail($sformatf("all-gather flit %0d while no step output is due", offset));
      return;
    end
    local_flit = offset - run_first[r] * 64;
    if (local_flit < 0 || local_flit >= run_num[r] * 64) begin
      fail($sformatf("run %0d: all-gather offset %0d outside the step", r, offset));
      return;
    end
    if (flit_seen[local_flit]) begin
      fail($sformatf("run %0d: all-gather flit %0d repeated", r, offset));
      return;
    end
    flit_seen[local_flit] = 1'b1;
    flit_order[flit_count] = local_flit;
    flit_count++;
    for (int i = 0; i < 16; i++) begin
      expected = weight_of(run_step[r], local_flit * 16 + i);
      if (data[16 * i +: 16] !== expected)
        fail($sformatf("run %0d: all-gather flit %0d weight %0d: expected %04h, seen %04h", r, offset, i,
                           expected, data[16 * i +: 16]));
    end
    check_pairs();
    try_complete();
  endfunction

  // SHARED PARTNER STATE
  int beats_taken = 0;                      // state-in beats taken in all
  int post_reset_flit = -1;                 // offset offered in the cycles after rst_n rises
  int post_reset_cycles = 0;
  int in_run = 0;                           // run streamed by the fabric

  // PORT MONITOR
  int since_release = 0;                    // clk edges since rst_n rose, 0 while low
  int active_rise_delay = -1;
  bit reset_between_edges = 1'b0;
  bit active_seen = 1'b0;
  bit out_waiting = 1'b0;
  logic [511:0] out_waiting_data = '0;
  logic [24:0] out_waiting_offset = '0;

  always @(negedge rst_n) begin
    reset_between_edges = 1'b1;
    out_run = runs_started;
    scoreboard_clear();
    #0.01;
    if ({grad_credit, grad_active, ag_valid, ag_active, st_in_ready, st_active, st_out_valid} !== 7'b0)
      fail("a handshake output is not low at once after rst_n falls");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      since_release = 0;
      if ({grad_credit, grad_active, ag_valid, ag_active, st_in_ready, st_active, st_out_valid} !== 7'b0)
        fail("a handshake output is not low while rst_n is low");
    end else begin
      since_release = reset_between_edges ? 1 : since_release + 1;
      if ($isunknown({grad_credit, grad_active, ag_valid, ag_active, st_in_ready, st_active, st_out_valid}))
        fail("a handshake output is unknown after reset");
      if (since_release <= 3 && {st_in_ready, grad_credit, ag_valid, st_out_valid} !== 4'b0)
        fail($sformatf("%0d cycles after rst_n rose: st_in_ready %b grad_credit %b ag_valid %b st_out_valid %b",
                       since_release, st_in_ready, grad_credit, ag_valid, st_out_valid));
      if (grad_active !== ag_active || ag_active !== st_active)
        fail($sformatf("active outputs differ: grad %b ag %b st %b", grad_active, ag_active, st_active));
      if (st_active === 1'b1 && !active_seen) begin
        active_rise_delay = since_release - 1;
        $display("[%0.3f ns] link active, raised at the %0dth edge after rst_n rose", $realtime, active_rise_delay);
        if (active_rise_delay < 32)
          fail($sformatf("active outputs rose %0d cycles after rst_n, within the 32-cycle link round trip",
                         active_rise_delay));
      end
      if (st_in_ready === 1'b1 && st_active !== 1'b1)
        fail("st_in_ready high while st_active is low");
    end
    active_seen = (st_active === 1'b1);

    // state-out stability while the beat waits
    if (out_waiting && rst_n && !reset_between_edges) begin
      if (st_out_valid !== 1'b1)
        fail("st_out_valid fell before its beat left");
      else if (st_out_data !== out_waiting_data || st_out_offset !== out_waiting_offset)
        fail("st_out_data or st_out_offset changed before the beat left");
    end
    out_waiting = rst_n && st_out_valid === 1'b1 && st_out_ready !== 1'b1;
    out_waiting_data = st_out_data;
    out_waiting_offset = st_out_offset;
    reset_between_edges = 1'b0;

    // gradient flits taken
    if (rst_n && grad_valid && grad_active === 1'b1)
      grad_sample_cycle[int'(grad_offset)] = cycle;

    // outputs
    if (rst_n && st_out_valid === 1'b1 && st_out_ready === 1'b1)
      take_state_out(int'(st_out_offset), st_out_data);
    if (rst_n && ag_valid === 1'b1)
      take_all_gather(int'(ag_offset), ag_data);
  end

  // APB reset checks
  int pclk_since_preset = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_since_preset = 0;
      if (apb_pready !== 1'b0)
        fail("apb_pready not low while presetn is low");
    end else if (pclk_since_preset < 1000000)
      pclk_since_preset++;
  end

  always @(negedge presetn) begin
    #0.01;
    if (apb_pready !== 1'b0)
      fail("apb_pready not low at once after presetn falls");
  end

  // GRADIENT LINK SENDER
  // The sender clears its credits while grad_active is low and waits for the grant.
  int unsigned sender_random = 32'h1F2E_3D4C;
  int send_queue [$];                       // entries in send order, see SEND_*
  int send_step = 0;                        // vector step of the flits loaded last
  bit send_enable = 1'b0;
  int send_gap_pct = 0;
  int send_hold_beats = 0;                  // wait until this many state beats were taken in all
  bit send_isolated = 1'b0;                 // one flit at a time, after the previous one came back
  int send_overflow = -1;                   // offset sent once without a credit
  int sender_credits = 0;
  int credits_since_rise = 0;
  int credits_total = 0;
  longint last_credit_cycle = 0;

  function automatic logic [255:0] flit_data(int step, int offset);
    logic [255:0] data;
    int element;
    for (int i = 0; i < 16; i++) begin
      element = offset * 16 + i - case_first * 1024;
      if (element >= 0 && element < case_num * 1024)
        data[16 * i +: 16] = grad_of(step, element);
      else
        data[16 * i +: 16] = 16'h3F80 + 16'(i);
    end
    return data;
  endfunction

  function automatic logic [255:0] entry_data(int entry);
    logic [255:0] data;
    data = flit_data((entry & SEND_STEP1) != 0 ? 1 : 0, entry & SEND_OFFSET);
    return (entry & SEND_BAD) != 0 ? ~data : data;
  endfunction

  always @(posedge clk) begin
    bit sent;
    sent = 1'b0;
    if (grad_active !== 1'b1) begin
      if (grad_credit === 1'b1)
        fail("grad_credit high while grad_active is low");
      sender_credits = 0;
      credits_since_rise = 0;
    end else begin
      if (grad_credit === 1'b1) begin
        sender_credits++;
        credits_since_rise++;
        credits_total++;
        last_credit_cycle = cycle;
        if (sender_credits > 16)
          fail($sformatf("the sender holds %0d credits against a 16-entry buffer", sender_credits));
      end
      if (send_overflow >= 0) begin
        grad_valid <= 1'b1;
        grad_offset <= 24'(send_overflow);
        grad_data <= flit_data(send_step, send_overflow);
        $display("[%0.3f ns] flit %0d offered without a credit", $realtime, send_overflow);
        send_overflow = -1;
        sent = 1'b1;
      end else if (send_enable && sender_credits > 0 && send_queue.size() > 0 && beats_taken >= send_hold_beats &&
                   !(send_isolated && (flits_total < sent_total || cycle < last_output_cycle + 4)) &&
                   !chance(sender_random, send_gap_pct)) begin
        grad_valid <= 1'b1;
        grad_offset <= 24'(send_queue[0] & SEND_OFFSET);
        grad_data <= entry_data(send_queue[0]);
        void'(send_queue.pop_front());
        sender_credits--;
        sent_total++;
        sent = 1'b1;
      end
    end
    if (post_reset_cycles > 0) begin
      grad_valid <= 1'b1;
      grad_offset <= 24'(post_reset_flit);
      grad_data <= flit_data(send_step, post_reset_flit);
      sent = 1'b1;
    end
    if (!sent)
      grad_valid <= 1'b0;
  end

  // HBM FABRIC, STATE IN
  // The fabric streams each started run from its first beat and drops its stream when st_active falls.
  int unsigned fabric_random = 32'h5A5A_1234;
  int in_beat = 0;
  int in_gap_pct = 0;
  int in_limit = 32'h7FFF_FFFF;             // no beat is offered once beats_taken reaches this
  bit fabric_active = 1'b0;

  function automatic logic [511:0] beat_data(int r, int b);
    logic [511:0] data;
    for (int i = 0; i < 8; i++)
      data[64 * i +: 64] = state_in_of(run_step[r], b * 8 + i);
    return data;
  endfunction

  always @(posedge clk) begin
    if (st_in_ready === 1'b1 && rst_n && in_run >= runs_started && post_reset_cycles == 0)
      fail("st_in_ready high while no state beat is owed to a started step");
    if (st_in_valid && st_in_ready === 1'b1 && rst_n) begin
      if (post_reset_cycles > 0 || in_run >= runs_started)
        fail("the block took a state-in beat that the fabric does not owe");
      else begin
        if (in_beat == 0 && in_run > 0 && (out_run < in_run ||
            (run_complete[in_run - 1] && run_done_cycle[in_run - 1] >= cycle)))
          fail($sformatf("run %0d took its first state beat before the outputs of run %0d had left", in_run,
                         in_run - 1));
        in_beat++;
        beats_taken++;
        if (in_beat == run_num[in_run] * 128) begin
          in_run++;
          in_beat = 0;
        end
      end
    end

    if (st_active !== 1'b1) begin
      if (fabric_active) begin
        in_run = runs_started;
        in_beat = 0;
      end
      fabric_active = 1'b0;
    end else
      fabric_active = 1'b1;

    if (post_reset_cycles > 0) begin
      st_in_valid <= 1'b1;
      st_in_data <= {16{32'hDEAD_BEEF}};
    end else if (fabric_active && in_run < runs_started && beats_taken < in_limit &&
                 (st_in_valid || !chance(fabric_random, in_gap_pct))) begin
      st_in_valid <= 1'b1;
      st_in_data <= beat_data(in_run, in_beat);
    end else
      st_in_valid <= 1'b0;
  end

  // HBM FABRIC, STATE OUT READY
  int unsigned ready_random = 32'h0BAD_F00D;
  bit out_stall = 1'b0;
  int out_stall_pct = 0;
  int out_stall_max = 1;
  int out_hold = 0;

  always @(posedge clk) begin
    if (out_hold > 0)
      out_hold--;
    else if (out_stall_pct > 0 && chance(ready_random, out_stall_pct))
      out_hold = pick(ready_random, 1, out_stall_max);
    if (post_reset_cycles > 0)
      st_out_ready <= 1'b1;
    else
      st_out_ready <= !out_stall && out_hold == 0;
  end

  // ALL-GATHER TRANSMIT QUEUE
  // The queue grants its free entries when ag_active rises, and each drained entry returns a credit.
  int unsigned queue_random = 32'hC0FF_EE11;
  int ag_depth = 32;
  int ag_used = 0;                          // entries holding our flits
  int ag_owed = 0;                          // free entries not yet granted
  int ag_block_credits = 0;                 // credits the block holds, as the specification counts them
  int ag_delay_min = 2;
  int ag_delay_max = 6;
  bit ag_stall = 1'b0;
  int ag_stall_pct = 0;
  int ag_stall_max = 1;
  int ag_hold = 0;
  longint ag_release [$];
  bit queue_active = 1'b0;

  always @(posedge clk) begin
    if (ag_credit && ag_active === 1'b1 && post_reset_cycles == 0 && ag_block_credits < 255)
      ag_block_credits++;

    if (ag_valid === 1'b1 && rst_n) begin
      if (ag_active !== 1'b1)
        fail("ag_valid high while ag_active is low");
      if (ag_block_credits == 0)
        fail("all-gather flit sent without a credit");
      else
        ag_block_credits--;
      if (ag_used >= ag_depth)
        fail("transmit queue overflow");
      ag_used++;
      ag_release.push_back(cycle + longint'(pick(queue_random, ag_delay_min, ag_delay_max)));
    end

    if (ag_hold > 0)
      ag_hold--;
    else if (ag_stall_pct > 0 && chance(queue_random, ag_stall_pct))
      ag_hold = pick(queue_random, 1, ag_stall_max);
    if (!ag_stall && ag_hold == 0)
      while (ag_release.size() > 0 && ag_release[0] <= cycle) begin
        void'(ag_release.pop_front());
        ag_used--;
        ag_owed++;
      end

    if (ag_active !== 1'b1) begin
      ag_block_credits = 0;
      ag_owed = ag_depth - ag_used;
      queue_active = 1'b0;
    end else
      queue_active = 1'b1;

    if (post_reset_cycles > 0)
      ag_credit <= 1'b1;
    else if (queue_active && ag_owed > 0) begin
      ag_credit <= 1'b1;
      ag_owed--;
    end else
      ag_credit <= 1'b0;
  end

  // post-reset port accesses last two cycles
  always @(posedge clk)
    if (post_reset_cycles > 0)
      post_reset_cycles <= post_reset_cycles - 1;

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit now = 1'b0);
    int waits;
    waits = 0;
    if (!now)
      @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > 8) begin
        fail($sformatf("APB access to %03h not completed after 8 wait states", address));
        break;
      end
      @(posedge pclk);
    end
    if (waits > 0 && pclk_since_preset > 6)
      fail($sformatf("APB access to %03h took %0d wait states outside reset", address, waits));
    rdata = apb_prdata;
    error = apb_pslverr;
    if (presetn && $isunknown({apb_pready, apb_pslverr}))
      fail("apb_pready or apb_pslverr unknown");
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error)
      fail($sformatf("write of %08h to %03h answered with pslverr", data, address));
  endtask

  task automatic reg_write_refused(logic [11:0] address, logic [31:0] data, string why);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (!error)
      fail($sformatf("write of %08h to %03h (%s) not refused", data, address, why));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %03h answered with pslverr", address));
    if ($isunknown(data))
      fail($sformatf("read of %03h returned unknown bits", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data, expected,
                     mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(A_STATUS, status);
  endtask

  // SOFTWARE
  task automatic clocks(int n);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  task automatic program_step(int k);
    for (int i = 0; i < 10; i++)
      reg_write(A_CONSTS + 12'(4 * i), const_of(k, i));
    reg_write(A_FIRST, 32'(case_first));
    reg_write(A_NUM, 32'(case_num));
  endtask

  function automatic int add_run(int k);
    int r;
    r = runs_started;
    run_step[r] = k;
    run_first[r] = case_first;
    run_num[r] = case_num;
    run_complete[r] = 1'b0;
    run_throughput[r] = 0.0;
    runs_started++;
    return r;
  endfunction

  task automatic start_step(input int k, output int r);
    reg_write(A_CTRL, 32'h1);
    r = add_run(k);
    $display("[%0.3f ns] START of step %0d written (run %0d)", $realtime, k, r);
  endtask

  // Drop the newest run when the block is expected never to take its start.
  task automatic forget_run(int r);
    if (r != runs_started - 1 || in_run > r || out_run > r)
      fail($sformatf("run %0d cannot be forgotten", r));
    else
      runs_started--;
  endtask

  task automatic wait_status(int bit_index, bit value, int timeout_ns, string what);
    logic [31:0] status;
    real limit;
    limit = $realtime + timeout_ns;
    read_status(status);
    while (status[bit_index] !== value && $realtime < limit)
      read_status(status);
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS bit %0d not %0d after %0d ns (STATUS %08h)", what, bit_index, value, timeout_ns,
                     status));
  endtask

  task automatic wait_done(int r, int expected_errors, int timeout_ns);
    logic [31:0] status;
    wait_status(S_DONE, 1'b1, timeout_ns, $sformatf("run %0d", r));
    #1;
    if (!run_complete[r])
      fail($sformatf("DONE set for run %0d before its outputs were complete (%0d of %0d beats, %0d of %0d flits)", r,
                     beat_count, run_num[r] * 128, flit_count, run_num[r] * 64));
    reg_expect(A_ERRORS, 32'(expected_errors), 32'hFFFF, $sformatf("ERRORS after run %0d", r));
    reg_write(A_STATUS, 32'h1 << S_DONE);
    read_status(status);
    if (status[S_DONE])
      fail("DONE not cleared by writing 1");
    $display("[%0.3f ns] run %0d done", $realtime, r);
  endtask

  task automatic wait_link_up(int timeout_cycles);
    int waited;
    waited = 0;
    while (st_active !== 1'b1 && waited < timeout_cycles) begin
      clocks(1);
      waited++;
    end
    if (st_active !== 1'b1)
      fail("the link did not come up after reset");
    wait_status(S_CLK_RESET, 1'b0, 2000, "CLK_RESET after reset");
  endtask

  task automatic wait_cycles_for(string what, int timeout_cycles, ref int value, input int target);
    int waited;
    waited = 0;
    while (value < target && waited < timeout_cycles) begin
      clocks(1);
      waited++;
    end
    if (value < target)
      fail($sformatf("%s: reached %0d of %0d after %0d cycles", what, value, target, timeout_cycles));
  endtask

  // Assert rst_n between clock edges, so that the assertion is really asynchronous. With access_after the
  // partners offer a transfer on every clk port in the two cycles after the release, and an APB read starts at
  // the release.
  task automatic pulse_rst_n(real low_ns, bit access_after);
    real release_ns;
    int edges;
    logic [31:0] status;
    bit error;
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    release_ns = $realtime + low_ns;
    edges = int'($floor((low_ns + 0.3) / period_ns));
    $display("[%0.3f ns] rst_n asserted for %0.1f ns", $realtime, low_ns);
    send_queue.delete();
    send_enable = 1'b0;
    if (edges > 1) begin
      repeat (edges - 1) @(posedge clk);
      #0.1;
    end
    if (access_after) begin
      post_reset_flit = case_first * 64;
      post_reset_cycles = 2;
    end
    if (edges > 0)
      @(posedge clk);
    #(release_ns - $realtime);
    rst_n = 1'b1;
    $display("[%0.3f ns] rst_n released", $realtime);
    if (access_after) begin
      apb_access(1'b0, A_STATUS, 32'h0, status, error, 1'b1);
      if (error)
        fail("STATUS read in the first pclk cycle after rst_n answered with pslverr");
    end
  endtask

  task automatic pulse_presetn(real low_ns);
    @(posedge pclk);
    #2.1;
    presetn = 1'b0;
    $display("[%0.3f ns] presetn asserted for %0.1f ns", $realtime, low_ns);
    #(low_ns);
    presetn = 1'b1;
    $display("[%0.3f ns] presetn released", $realtime);
  endtask

  // FLIT ORDERS
  int unsigned order_random = 32'h7777_0001;

  function automatic bit order_legal(int first, int num, ref int order [$], ref bit extra [$]);
    int sent [0:MAX_CHUNKS-1];
    int low;
    int c;
    low = 0;
    for (int i = 0; i < MAX_CHUNKS; i++)
      sent[i] = 0;
    foreach (order[j]) begin
      if (extra.size() > j && extra[j])
        continue;
      c = order[j] / 64 - first;
      if (c < 0 || c >= num || c > low + 7)
        return 1'b0;
      sent[c]++;
      while (low < num && sent[low] == 64)
        low++;
    end
    return low == num;
  endfunction

  task automatic build_order(input int first, input int num, input int mode, input int jitter_chunks,
                             input int stragglers, ref int order [$]);
    int keys [$];
    int held [$];
    int position;
    bit no_extra [$];
    order.delete();
    case (mode)
      ORDER_SHUFFLE, ORDER_STRAGGLE: begin
        for (int i = 0; i < num * 64; i++)
          keys.push_back(((i + int'(next_random(order_random) % unsigned'(jitter_chunks * 64))) << 12) | i);
        keys.sort();
        foreach (keys[j])
          order.push_back(first * 64 + (keys[j] & 32'hFFF));
        // hold back flit 0 and the last flits of each chunk until just before the first flit eight chunks on
        if (mode == ORDER_STRAGGLE)
          for (int c = first; c + 8 < first + num; c++) begin
            held.delete();
            for (int j = 0; j < order.size(); j++)
              if (order[j] == c * 64) begin
                held.push_back(order[j]);
                order.delete(j);
                break;
              end
            for (int j = order.size() - 1; j >= 0 && held.size() < stragglers; j--)
              if (order[j] / 64 == c) begin
                held.push_front(order[j]);
                order.delete(j);
              end
            position = 0;
            while (order[position] / 64 != c + 8)
              position++;
            foreach (held[h])
              order.insert(position + h, held[h]);
          end
      end
      ORDER_EVENODD:
        for (int c = first; c < first + num; c++) begin
          for (int i = 0; i < 64; i += 2)
            order.push_back(c * 64 + i);
          for (int i = 1; i < 64; i += 2)
            order.push_back(c * 64 + i);
        end
      ORDER_FAR_HEAD: begin
        // chunk FIRST+15 jumps ahead of chunks FIRST+8 to FIRST+14, so it waits at the head
        for (int i = 0; i < num * 64; i++)
          order.push_back(first * 64 + i);
        if (num >= 16) begin
          order.delete(15 * 64);
          order.insert(8 * 64, (first + 15) * 64);
        end
      end
      default:
        for (int i = 0; i < num * 64; i++)
          order.push_back(first * 64 + i);
    endcase
    if (!order_legal(first, num, order, no_extra))
      fail($sformatf("bench fault: send order %0d breaks the sender rule", mode));
  endtask

  // The flits of step k go behind any flits still queued.
  task automatic load_flits(int k, int mode, int jitter_chunks = 2, int stragglers = 0);
    int order [$];
    build_order(case_first, case_num, mode, jitter_chunks, stragglers, order);
    foreach (order[j])
      send_queue.push_back(k == 1 ? order[j] | SEND_STEP1 : order[j]);
    send_step = k;
    send_enable = 1'b1;
  endtask

  task automatic wait_sender_idle(int timeout_cycles);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || sender_credits < 16) && waited < timeout_cycles) begin
      clocks(1);
      waited++;
    end
  endtask

  task automatic expect_all_credits(string what);
    int waited;
    waited = 0;
    while (sender_credits < 16 && waited < 200) begin
      clocks(1);
      waited++;
    end
    clocks(20);
    if (sender_credits != 16)
      fail($sformatf("%s: the sender holds %0d credits, expected 16", what, sender_credits));
  endtask

  task automatic default_partners();
    send_gap_pct = 0;
    send_hold_beats = 0;
    send_isolated = 1'b0;
    in_gap_pct = 0;
    in_limit = 32'h7FFF_FFFF;
    out_stall = 1'b0;
    out_stall_pct = 0;
    ag_depth = 32;
    ag_delay_min = 2;
    ag_delay_max = 6;
    ag_stall = 1'b0;
    ag_stall_pct = 0;
  endtask

  // RUNS

  task automatic run_one_step(int k, int mode, int hold_beats, int jitter_chunks, int stragglers,
                              int expected_errors, int timeout_ns, output int r);
    program_step(k);
    start_step(k, r);
    send_hold_beats = beats_taken + hold_beats;
    load_flits(k, mode, jitter_chunks, stragglers);
    wait_done(r, expected_errors, timeout_ns);
  endtask

  task automatic test_workload();
    int r;
    real worst;
    real start_ns;
    real end_ns;
    load_case("workload");
    worst = 1000.0;
    for (int k = 0; k < case_steps; k++) begin
      run_one_step(k, ORDER_IN, 256, 0, 0, 0, 12000, r);
      $display("run %0d: %0.2f%% of one element per slice per cycle over state-out beats %0d to %0d", r,
               run_throughput[r], run_num[r] * 16, run_num[r] * 112);
      if (run_throughput[r] < worst) begin
        worst = run_throughput[r];
        start_ns = run_window_start_ns[r];
        end_ns = run_window_end_ns[r];
      end
    end
    expect_all_credits("after the workload");
    $display("FIGURE throughput_pct %0.2f", worst);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", end_ns);
  endtask

  task automatic test_latency();
    int r;
    load_case("special");
    program_step(0);
    start_step(0, r);
    wait_cycles_for("state resident", 5000, beats_taken, case_num * 128);
    clocks(20);
    send_isolated = 1'b1;
    grad_sample_cycle.delete();
    latency_worst = 0;
    latency_count = 0;
    load_flits(0, ORDER_IN);
    wait_done(r, 0, 12000);
    $display("worst flit latency %0d cycles (flit %0d) over %0d flits", latency_worst, latency_worst_offset,
             latency_count);
    if (latency_count != case_num * 64)
      fail($sformatf("latency measured on %0d flits, expected %0d", latency_count, case_num * 64));
    if (latency_worst > 28)
      fail($sformatf("flit latency %0d cycles exceeds 28", latency_worst));
    $display("FIGURE flit_latency_cycles %0d", latency_worst);
  endtask

  // The first flit of the next step must have been sent before the last output of run r left.
  task automatic expect_queued_behind(int r, int next_at);
    if (run_sent_at_done[r] <= next_at)
      fail($sformatf("bench fault: no flit of the next step was sent before the last output of run %0d", r));
    else
      $display("run %0d: %0d flits of the next step were sent before its last output", r,
               run_sent_at_done[r] - next_at);
  endtask

  task automatic test_reorder();
    int r0;
    int r1;
    int next_at;
    int credits_before;
    load_case("workload");
    in_gap_pct = 10;
    program_step(0);
    start_step(0, r0);
    load_flits(0, ORDER_STRAGGLE, 2, 3);

    // step 1's flits follow step 0's at once, and its START only after DONE
    next_at = sent_total + send_queue.size();
    load_flits(1, ORDER_IN);
    wait_done(r0, 0, 12000);
    expect_queued_behind(r0, next_at);

    // with no step running they are held and not credited
    credits_before = credits_total;
    clocks(300);
    if (credits_total != credits_before || sender_credits != 16 - (sent_total - next_at))
      fail($sformatf("with no step running: %0d credits returned, sender holds %0d with %0d flits of step 1 sent",
                     credits_total - credits_before, sender_credits, sent_total - next_at));

    program_step(1);
    start_step(1, r1);
    wait_done(r1, 0, 12000);
    expect_all_credits("after the reorder run");
  endtask

  task automatic test_collisions();
    int r;
    load_case("workload");
    run_one_step(0, ORDER_EVENODD, 256, 0, 0, 0, 12000, r);
    $display("collisions: %0.2f%% of one element per slice per cycle over state-out beats %0d to %0d",
             run_throughput[r], run_num[r] * 16, run_num[r] * 112);
    if (run_throughput[r] < 95.0)
      fail($sformatf("throughput with even flits before odd flits is %0.2f%%, below 95%%", run_throughput[r]));
    bypass_step(1);
  endtask

  // BYPASS ATTEMPTS
  // Flit 46 waits at the head behind flit 40 until the state, stopped after beat 83, streams on during an
  // st_out_ready stall. A stall that starts with flit 40's first half in S1 keeps beat 92 in the write buffer
  // until flit 46 reads it. The ports do not show when the egress stops, so the stall starts one cycle later
  // in each chunk.
  localparam int BYPASS_FIRST = 40;
  localparam int BYPASS_SECOND = 46;
  localparam int BYPASS_HOLD = 84;
  localparam int BYPASS_MARK = 76;

  task automatic bypass_step(int k);
    int r;
    int beat_base;
    int flit_base;
    int order [$];
    bit no_extra [$];
    program_step(k);
    start_step(k, r);
    beat_base = beats_taken;
    flit_base = flits_total;
    in_limit = beat_base;
    for (int c = case_first; c < case_first + case_num; c++) begin
      for (int i = 0; i <= BYPASS_FIRST; i++)
        order.push_back(c * 64 + i);
      order.push_back(c * 64 + BYPASS_SECOND);
      for (int i = BYPASS_FIRST + 1; i < 64; i++)
        if (i != BYPASS_SECOND)
          order.push_back(c * 64 + i);
    end
    if (!order_legal(case_first, case_num, order, no_extra))
      fail("bench fault: bypass order breaks the sender rule");
    foreach (order[j])
      send_queue.push_back(k == 1 ? order[j] | SEND_STEP1 : order[j]);
    send_step = k;
    send_enable = 1'b1;

    for (int c = 0; c < case_num; c++) begin
      wait_cycles_for("outputs of the chunk before", 4000, flits_total, flit_base + 64 * c);
      clocks(10);
      in_limit = beat_base + 128 * c + BYPASS_HOLD;
      wait_cycles_for("state up to the mark", 2000, beats_taken, beat_base + 128 * c + BYPASS_MARK);
      clocks(c);
      out_stall = 1'b1;
      clocks(6);
      in_limit = beat_base + 128 * (c + 1);
      clocks(40);
      out_stall = 1'b0;
    end
    wait_done(r, 0, 20000);
    in_limit = 32'h7FFF_FFFF;
  endtask

  task automatic test_backpressure();
    int r0;
    int r1;
    int next_at;
    load_case("workload");

    // random stalls on both ports, state ahead
    out_stall_pct = 8;
    out_stall_max = 12;
    ag_delay_min = 1;
    ag_delay_max = 24;
    ag_stall_pct = 3;
    ag_stall_max = 40;
    program_step(0);
    start_step(0, r0);
    send_hold_beats = beats_taken + 256;
    load_flits(0, ORDER_IN);

    // step 1 is started at once and held until the last outputs of step 0 have left
    wait_cycles_for("outputs before the second START", 4000, flits_total, 300);
    program_step(1);
    start_step(1, r1);

    // step 1's flits queue behind the last flits of step 0
    next_at = sent_total + send_queue.size();
    load_flits(1, ORDER_SHUFFLE, 2);
    wait_done(r0, 0, 20000);
    expect_queued_behind(r0, next_at);

    // state just in time with valid gaps, and long stalls of each port alone
    in_gap_pct = 30;
    fork
      wait_done(r1, 0, 20000);
      begin
        for (int i = 0; i < 6; i++) begin
          clocks(150);
          out_stall = 1'b1;
          clocks(40 + 10 * i);
          out_stall = 1'b0;
          clocks(150);
          ag_stall = 1'b1;
          clocks(40 + 10 * i);
          ag_stall = 1'b0;
        end
      end
    join
    expect_all_credits("after back-pressure");
  endtask

  task automatic test_credits();
    int r;
    int credits_before;
    int target;
    load_case("workload");

    // grant on grad_active rise, with nothing sent
    clocks(100);
    if (credits_since_rise != 16 || sender_credits != 16)
      fail($sformatf("after grad_active rose the block granted %0d credits, expected 16", credits_since_rise));

    // a 300-entry queue, of which the block keeps at most 255 credits
    ag_stall = 1'b1;
    program_step(0);
    start_step(0, r);
    send_hold_beats = beats_taken + 128;
    load_flits(0, ORDER_IN);
    wait_cycles_for("all-gather flits on 255 credits", 4000, flits_total, 255);
    clocks(300);
    if (flits_total != 255)
      fail($sformatf("%0d all-gather flits sent on 255 credits", flits_total));

    // egress stopped, so the flit buffer fills and one flit more overflows
    if (sender_credits != 0 || cycle - last_credit_cycle < 100)
      fail($sformatf("gradient credits still flow with the egress stopped (sender holds %0d)", sender_credits));
    credits_before = credits_total;
    send_overflow = send_queue[0] & SEND_OFFSET;
    clocks(100);
    if (credits_total != credits_before)
      fail("a credit came back while the egress was stopped and the buffer full");
    ag_stall = 1'b0;
    wait_done(r, 1, 12000);
    expect_all_credits("after the overflow flit");

    // rst_n with the queue stopped and holding 255 flits, so only its 45 free entries are granted
    ag_stall = 1'b1;
    program_step(1);
    start_step(1, r);
    load_flits(1, ORDER_IN);
    target = flits_total + 255;
    wait_cycles_for("queue filling", 4000, flits_total, target);
    clocks(50);
    pulse_rst_n(20.0, 1'b1);
    wait_link_up(200);
    clocks(100);
    if (credits_since_rise != 16 || sender_credits != 16)
      fail($sformatf("after rst_n the block granted %0d credits, expected 16", credits_since_rise));
    program_step(1);
    start_step(1, r);
    load_flits(1, ORDER_IN);
    clocks(600);
    if (flits_total > target + 45)
      fail($sformatf("%0d all-gather flits after rst_n on 45 granted credits", flits_total - target));
    ag_stall = 1'b0;
    wait_done(r, 0, 12000);
    expect_all_credits("after the rerun");
  endtask

  task automatic test_errors();
    int r;
    int first;
    int last;
    bit extra [$];
    int order [$];
    load_case("long");
    first = case_first;
    program_step(0);
    start_step(0, r);
    send_hold_beats = beats_taken + 128;
    build_order(case_first, case_num, ORDER_FAR_HEAD, 0, 0, order);
    extra = '{};
    foreach (order[j])
      extra.push_back(1'b0);

    // stale flit of chunk FIRST behind a chunk FIRST+9 flit, so the window has left chunk FIRST
    for (int j = 0; j < order.size(); j++)
      if (order[j] / 64 == first + 9) begin
        order.insert(j + 1, first * 64 + 5);
        extra.insert(j + 1, 1'b1);
        break;
      end
    // duplicates while their chunk is resident
    order.insert(3 * 64 + 40, (first + 3) * 64 + 7);
    extra.insert(3 * 64 + 40, 1'b1);
    order.insert(11, first * 64 + 3);
    extra.insert(11, 1'b1);
    // outside the step, below FIRST, at FIRST+NUM, chunk 0 and the top chunk
    order.insert(200, 0);
    extra.insert(200, 1'b1);
    order.insert(30, 24'hFFFFFF);
    extra.insert(30, 1'b1);
    order.insert(5, (first + case_num) * 64);
    extra.insert(5, 1'b1);
    order.push_front((first - 1) * 64 + 2);
    extra.push_front(1'b1);

    // far flits inside the step: chunk FIRST+16 while B is FIRST, and chunk FIRST+17 right after the last
    // flit of chunk FIRST, while B is FIRST or FIRST+1
    if (case_num < 18)
      fail($sformatf("case %s has %0d chunks, the far flits need 18", case_name, case_num));
    order.insert(2, (first + 16) * 64 + 1);
    extra.insert(2, 1'b1);
    last = 0;
    foreach (order[j])
      if (!extra[j] && order[j] / 64 == first)
        last = j;
    order.insert(last + 1, (first + 17) * 64 + 9);
    extra.insert(last + 1, 1'b1);

    if (!order_legal(case_first, case_num, order, extra))
      fail("bench fault: error order breaks the sender rule");
    // Every error flit carries inverted gradients, so one that is dispatched shows in the results.
    foreach (order[j])
      send_queue.push_back(extra[j] ? order[j] | SEND_BAD : order[j]);
    send_step = 0;
    send_enable = 1'b1;
    wait_done(r, 9, 12000);
    expect_all_credits("after error flits");
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] mask;
    logic [11:0] bad [0:4];
    bit error;
    int r0;
    int r1;
    load_case("small");

    // reset values
    reg_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reg_expect(A_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL reads 0");
    reg_expect(A_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after reset");
    reg_expect(A_ERRORS, 32'h0, 32'hFFFFFFFF, "ERRORS after reset");
    for (logic [11:0] a = A_CONSTS; a <= A_NUM; a += 4)
      reg_expect(a, 32'h0, 32'hFFFFFFFF, "register after presetn");

    // read back, with unused bits reading 0
    for (int p = 0; p < 3; p++) begin
      pattern = p == 0 ? 32'hFFFFFFFF : (p == 1 ? 32'hA5C3_5A3C : 32'h5A3C_A5C3);
      for (logic [11:0] a = A_CONSTS; a <= A_NUM; a += 4)
        reg_write(a, pattern ^ {20'h0, a});
      for (logic [11:0] a = A_CONSTS; a <= A_NUM; a += 4) begin
        mask = a == A_FIRST ? 32'h0003FFFF : (a == A_NUM ? 32'h0007FFFF : 32'hFFFFFFFF);
        reg_expect(a, (pattern ^ {20'h0, a}) & mask, 32'hFFFFFFFF, "register read-back");
      end
    end

    // address bits 1:0 are ignored
    reg_write(12'h013, 32'h1234_5678);
    reg_expect(A_CONSTS, 32'h1234_5678, 32'hFFFFFFFF, "BETA1 after a write to 0x013");
    reg_expect(12'h012, 32'h1234_5678, 32'hFFFFFFFF, "read of 0x012");

    // unlisted addresses
    bad = '{12'h040, 12'h044, 12'h0FC, 12'h800, 12'hFFC};
    foreach (bad[i]) begin
      apb_access(1'b0, bad[i], 32'h0, data, error);
      if (!error || data !== 32'h0)
        fail($sformatf("read of unlisted %03h: pslverr %b data %08h", bad[i], error, data));
      apb_access(1'b1, bad[i], 32'hFFFF_FFFF, data, error);
      if (!error)
        fail($sformatf("write to unlisted %03h not refused", bad[i]));
    end
    reg_expect(A_CONSTS, 32'h1234_5678, 32'hFFFFFFFF, "BETA1 after writes to unlisted addresses");
    reg_expect(A_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after writes to unlisted addresses");

    // read-only registers keep their value
    apb_access(1'b1, A_ID, 32'h0, data, error);
    reg_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    apb_access(1'b1, A_ERRORS, 32'hFFFF, data, error);
    reg_expect(A_ERRORS, 32'h0, 32'hFFFFFFFF, "ERRORS after a write");
    reg_write(A_CTRL, 32'h0);
    reg_expect(A_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after CTRL = 0");

    // refused starts
    program_step(0);
    reg_write(A_NUM, 32'h0);
    reg_write_refused(A_CTRL, 32'h1, "NUM_CHUNKS = 0");
    reg_write(A_FIRST, 32'h3FFFF);
    reg_write(A_NUM, 32'h2);
    reg_write_refused(A_CTRL, 32'h1, "FIRST_CHUNK + NUM_CHUNKS = 2^18 + 1");
    reg_write(A_FIRST, 32'h0);
    reg_write(A_NUM, 32'h7FFFF);
    reg_write_refused(A_CTRL, 32'h1, "NUM_CHUNKS above 2^18");
    reg_expect(A_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after refused starts");

    // START while the clk domain is in reset
    program_step(0);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    wait_status(S_CLK_RESET, 1'b1, 200, "CLK_RESET while rst_n is low");
    reg_write_refused(A_CTRL, 32'h1, "CLK_RESET high");
    reg_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID while rst_n is low");
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    wait_link_up(200);
    reg_expect(A_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after the refused start in reset");
    clocks(300);
    if (beats_taken != 0)
      fail("a state beat was taken with no step started");

    // a start while a step runs is held, and the registers are locked while it is pending
    out_stall = 1'b1;
    start_step(0, r0);
    load_flits(0, ORDER_IN);
    wait_status(S_BUSY, 1'b1, 2000, "BUSY after START");
    wait_status(S_PENDING, 1'b0, 2000, "PENDING after the start was taken");
    program_step(1);
    start_step(1, r1);
    reg_expect(A_STATUS, 32'h3, 32'h1F, "STATUS with a step running and one pending");
    reg_write_refused(A_CTRL, 32'h1, "START while PENDING");
    reg_write_refused(A_CONSTS, 32'hDEAD_BEEF, "BETA1 while PENDING");
    reg_write_refused(A_FIRST, 32'h0, "FIRST_CHUNK while PENDING");
    reg_expect(A_CONSTS, const_of(1, 0), 32'hFFFFFFFF, "BETA1 after the refused write");
    reg_expect(A_FIRST, 32'(case_first), 32'hFFFFFFFF, "FIRST_CHUNK after the refused write");
    out_stall = 1'b0;
    wait_done(r0, 0, 12000);
    wait_status(S_PENDING, 1'b0, 2000, "PENDING once the held start was taken");
    load_flits(1, ORDER_IN);
    wait_done(r1, 0, 12000);
    wait_status(S_BUSY, 1'b0, 2000, "BUSY after the last step");
    reg_expect(A_STATUS, 32'h0, 32'h1F, "STATUS when idle");
    for (int i = 0; i < 10; i++)
      reg_expect(A_CONSTS + 12'(4 * i), const_of(1, i), 32'hFFFFFFFF, "constants kept after the step");
    reg_write(A_STATUS, 32'h0);
    expect_all_credits("after the APB run");
  endtask

  task automatic test_rst_mid();
    logic [31:0] status;
    int r;
    int target;
    load_case("small");

    // mid-traffic, egress stopped, with a start outstanding and the state stream unfinished
    in_gap_pct = 85;
    program_step(0);
    start_step(0, r);
    load_flits(0, ORDER_SHUFFLE, 2);
    wait_cycles_for("outputs before the stall", 4000, flits_total, 60);
    out_stall = 1'b1;
    ag_stall = 1'b1;
    clocks(80);
    program_step(1);
    start_step(1, r);
    reg_expect(A_STATUS, 32'h3, 32'h1F, "STATUS before rst_n");
    if (in_run == runs_started - 2)
      $display("rst_n with %0d state beats of the step still to stream", case_num * 128 - in_beat);
    pulse_rst_n(30.0, 1'b1);
    reg_expect(A_STATUS, 32'h0, 32'h02, "PENDING just after the rst_n release");
    clocks(10);
    out_stall = 1'b0;
    in_gap_pct = 0;
    wait_link_up(200);
    reg_expect(A_STATUS, 32'h10, 32'h1F, "STATUS after rst_n: start cancelled, no step");
    for (int i = 0; i < 10; i++)
      reg_expect(A_CONSTS + 12'(4 * i), const_of(1, i), 32'hFFFFFFFF, "registers kept through rst_n");
    clocks(500);
    ag_stall = 1'b0;
    read_status(status);
    if (status[S_BUSY] || status[S_PENDING] || status[S_DONE])
      fail($sformatf("a step arose after rst_n (STATUS %08h)", status));
    reg_write(A_STATUS, 32'h1 << S_CANCELLED);
    reg_expect(A_STATUS, 32'h0, 32'h1F, "STATUS after clearing CANCELLED");

    // rerun with the queue stopped for a while, so a miscounted credit would overflow it
    clocks(100);
    ag_stall = 1'b1;
    program_step(0);
    start_step(0, r);
    load_flits(0, ORDER_IN);
    clocks(400);
    ag_stall = 1'b0;
    wait_done(r, 0, 12000);
    expect_all_credits("after the rerun");

    // mid-traffic with no start outstanding and the egress running
    program_step(1);
    start_step(1, r);
    load_flits(1, ORDER_IN);
    target = flits_total + 80;
    wait_cycles_for("outputs before the second reset", 4000, flits_total, target);
    pulse_rst_n(12.0, 1'b1);
    wait_link_up(200);
    reg_expect(A_STATUS, 32'h0, 32'h1F, "STATUS after rst_n with no start outstanding");
    program_step(1);
    start_step(1, r);
    load_flits(1, ORDER_SHUFFLE, 2);
    wait_done(r, 0, 12000);
    expect_all_credits("after the second rerun");
  endtask

  task automatic test_rst_pulse();
    logic [31:0] status;
    int taken;
    int r;
    int pending;
    int target;
    real pulse;
    load_case("small");
    for (int p = 0; p < 2; p++) begin
      pulse = p == 0 ? 5.0 : 100.0;

      // a start held behind a running step
      program_step(0);
      start_step(0, r);
      load_flits(0, ORDER_IN);
      target = flits_total + 40;
      wait_cycles_for("outputs before the pulse", 4000, flits_total, target);
      out_stall = 1'b1;
      program_step(1);
      start_step(1, pending);
      reg_expect(A_STATUS, 32'h3, 32'h1F, "BUSY and PENDING before the pulse");
      out_stall = 1'b0;
      pulse_rst_n(pulse, 1'b1);
      wait_link_up(300);
      reg_expect(A_STATUS, 32'h10, 32'h1F, $sformatf("STATUS after a %0.0f ns pulse on a held start", pulse));
      check_no_start(pulse);

      // a start on an idle block, with the pulse before its acknowledge can reach pclk
      program_step(0);
      for (int d = 2; d <= 26; d += 6) begin
        taken = beats_taken;
        reg_write(A_CTRL, 32'h1);
        r = add_run(0);
        #(d * 1.0);
        pulse_rst_n(pulse, 1'b1);
        wait_link_up(300);
        read_status(status);
        if (status[S_BUSY] || status[S_PENDING] || status[S_DONE])
          fail($sformatf("STATUS %08h after a %0.0f ns pulse on a fresh start", status, pulse));
        $display("fresh start, %0.0f ns pulse %0d ns after the write: taken before reset %0d, CANCELLED %b", pulse,
                 d, beats_taken != taken, status[S_CANCELLED]);
        check_no_start(pulse);
      end
    end

    // the block still runs both steps
    program_step(0);
    start_step(0, r);
    load_flits(0, ORDER_IN);
    wait_done(r, 0, 12000);
    program_step(1);
    start_step(1, r);
    load_flits(1, ORDER_IN);
    wait_done(r, 0, 12000);
    expect_all_credits("after the pulses");
  endtask

  // No start may follow a cancelled one, and CANCELLED must not be set a second time.
  task automatic check_no_start(real pulse);
    logic [31:0] status;
    reg_write(A_STATUS, 32'h1 << S_CANCELLED);
    for (int i = 0; i < 3; i++) begin
      clocks(250);
      read_status(status);
      if (status[4:0] !== 5'b0)
        fail($sformatf("STATUS %08h after the cancelled start (%0.0f ns pulse)", status, pulse));
    end
    if (in_run != runs_started || out_run != runs_started)
      fail("the partners still await a cancelled step");
  endtask

  task automatic test_preset();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int r;
    int pending;
    int target;
    load_case("small");

    // no start outstanding
    program_step(0);
    start_step(0, r);
    load_flits(0, ORDER_IN);
    wait_cycles_for("outputs before presetn", 4000, flits_total, 40);
    pulse_presetn(33.0);
    apb_access(1'b0, A_ID, 32'h0, data, error, 1'b1);
    if (error || data !== ID_VALUE)
      fail($sformatf("first access after presetn: ID %08h, pslverr %b", data, error));
    for (logic [11:0] a = A_CONSTS; a <= A_NUM; a += 4)
      reg_expect(a, 32'h0, 32'hFFFFFFFF, "register after presetn");
    wait_done(r, 0, 12000);

    // a start outstanding: the running step ends with its own constants and no start arises
    program_step(0);
    start_step(0, r);
    load_flits(0, ORDER_IN);
    target = flits_total + 30;
    wait_cycles_for("outputs before presetn", 4000, flits_total, target);
    out_stall = 1'b1;
    program_step(1);
    start_step(1, pending);
    reg_expect(A_STATUS, 32'h3, 32'h1F, "BUSY and PENDING before presetn");
    out_stall = 1'b0;
    pulse_presetn(47.0);
    apb_access(1'b1, A_CONSTS, 32'h3F00_0000, data, error, 1'b1);
    if (error)
      fail("first write after presetn answered with pslverr");
    reg_expect(A_CONSTS, 32'h3F00_0000, 32'hFFFFFFFF, "first write after presetn");
    reg_expect(A_STATUS, 32'h0, 32'h1E, "STATUS after presetn with a start outstanding");
    for (logic [11:0] a = A_CONSTS + 12'h4; a <= A_NUM; a += 4)
      reg_expect(a, 32'h0, 32'hFFFFFFFF, "register after presetn with a start outstanding");
    wait_cycles_for("outputs of the running step", 8000, out_run, r + 1);
    clocks(400);
    if (in_run > pending || in_beat > 0)
      fail("the start written before presetn was taken after presetn");
    else
      forget_run(pending);
    for (int i = 0; i < 4; i++) begin
      read_status(status);
      if (status[S_BUSY] || status[S_PENDING])
        fail($sformatf("a start arose after presetn (STATUS %08h)", status));
      clocks(200);
    end
    reg_expect(A_STATUS, 32'h4, 32'h1F, "DONE of the step that ended after presetn");
    reg_write(A_STATUS, 32'h1 << S_DONE);

    // the block still takes a start
    program_step(1);
    start_step(1, r);
    load_flits(1, ORDER_IN);
    wait_done(r, 0, 12000);
    expect_all_credits("after presetn");
  endtask

  task automatic test_early();
    logic [31:0] status;
    int r;
    int held;
    int target;
    load_case("small");

    // flits ahead of their step wait uncredited
    program_step(0);
    load_flits(0, ORDER_IN);
    clocks(300);
    if (sender_credits != 0 || send_queue.size() != case_num * 64 - 16)
      fail($sformatf("before START: sender holds %0d credits, %0d flits left", sender_credits, send_queue.size()));
    if (flits_total != 0 || beats_total != 0)
      fail("outputs before START");

    // the state stream restarts after rst_n, with the fabric not reset and holding a beat
    start_step(0, r);
    wait_cycles_for("state beats before rst_n", 4000, beats_taken, 200);
    if (!st_in_valid)
      fail("bench fault: the fabric holds no beat at rst_n");
    pulse_rst_n(25.0, 1'b1);
    wait_link_up(200);
    reg_expect(A_STATUS, 32'h0, 32'h1F, "STATUS after rst_n with the step running");

    // rerun, with early flits and valid gaps on the state stream
    in_gap_pct = 30;
    load_flits(0, ORDER_IN);
    clocks(200);
    start_step(0, r);

    // a START written while the egress is stalled at the end of the step is held
    // The queue stops first, so that the block has spent its credits before the last flits.
    target = sent_total + case_num * 64 - 16 - 64;
    wait_cycles_for("flits sent", 8000, sent_total, target);
    ag_stall = 1'b1;
    while (ag_block_credits > 0 && !run_complete[r])
      clocks(1);
    out_stall = 1'b1;
    clocks(60);
    program_step(1);
    start_step(1, held);
    clocks(600);
    read_status(status);
    if (!status[S_BUSY] || !status[S_PENDING])
      fail($sformatf("START at the end of a stalled step not held (STATUS %08h)", status));
    if (run_complete[r])
      fail("the stalled step completed while its egress was stopped");
    // state-out drains first while the queue stays stalled, and the start must still be held
    out_stall = 1'b0;
    clocks(300);
    read_status(status);
    if (!status[S_PENDING] || run_complete[r])
      fail($sformatf("START not held while the all-gather queue is stalled (STATUS %08h)", status));
    ag_stall = 1'b0;
    wait_done(r, 0, 12000);
    load_flits(1, ORDER_IN);
    wait_done(held, 0, 12000);
    expect_all_credits("after the held start");
  endtask

  // MAIN
  int watchdog_ns = 60000;

  task automatic watchdog();
    #(watchdog_ns * 1.0);
    $display("watchdog: test %s still running after %0d ns", test_name, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      sender_random ^= seed * 32'h9E37_79B9;
      fabric_random ^= seed * 32'h85EB_CA6B;
      ready_random ^= seed * 32'hC2B2_AE35;
      queue_random ^= seed * 32'h27D4_EB2F;
      order_random ^= seed * 32'h1656_67B1;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s", test_name);
    case (test_name)
      "rst_pulse": watchdog_ns = 50000;
      "backpressure", "credits": watchdog_ns = 35000;
      "workload", "apb": watchdog_ns = 30000;
      "rst_mid", "preset": watchdog_ns = 25000;
      default: watchdog_ns = 20000;
    endcase
    fork
      watchdog();
    join_none
    default_partners();
    // the queue depth is fixed before ag_active first rises
    if (test_name == "backpressure")
      ag_depth = 12;
    if (test_name == "credits")
      ag_depth = 300;

    // both resets at power-up
    #20.2;
    presetn = 1'b1;
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    wait_link_up(200);
    if (error_count == 0)
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "reorder": test_reorder();
        "collisions": test_collisions();
        "backpressure": test_backpressure();
        "credits": test_credits();
        "errors": test_errors();
        "apb": test_apb();
        "rst_mid": test_rst_mid();
        "rst_pulse": test_rst_pulse();
        "preset": test_preset();
        "early": test_early();
        default: fail({"unknown test ", test_name});
      endcase
    clocks(50);
    if (out_run != runs_started)
      fail($sformatf("run %0d has outputs outstanding at the end", out_run));
    finish_test();
  end

endmodule
