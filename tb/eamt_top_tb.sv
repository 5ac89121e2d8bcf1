`timescale 1ns/1ps

module eamt_top_tb;

  localparam int SLICES = 4;
  localparam int LATENCY = 24;
  localparam int HAIRPIN_LIMIT = 48;
  localparam int SWAP_EDGES = 20;
  localparam int HOLD_MIN = 48;
  localparam int RESET_SEEN_EDGES = 5;
  localparam int RELEASE_EDGE = 7;
  localparam int TEST_RELEASE_EDGE = 5;
  localparam int APB_RELEASE_EDGES = 4;
  localparam int TEST_APB_RELEASE_EDGES = 2;
  localparam int BRIDGE_EDGE = 6;
  localparam int TEST_BRIDGE_EDGE = 4;
  localparam int TAGS = 4096;
  localparam int REPORTED_EDGES = 8;

  localparam logic [3:0] MARK_LOW = 4'b0001;
  localparam logic [3:0] MARK_OFFERED = 4'b0010;
  localparam logic [3:0] MARK_HELD = 4'b0100;
  localparam logic [3:0] MARK_REENTRY = 4'b1000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STAGE_INDEX = 12'h004;
  localparam logic [11:0] ADDR_BATCH_LEN = 12'h008;
  localparam logic [11:0] ADDR_STAGE_DATA0 = 12'h010;
  localparam logic [11:0] ADDR_STAGE_DATA3 = 12'h01c;
  localparam logic [11:0] ADDR_CTRL = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [11:0] ADDR_COUNT = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4541_4d54;
  localparam logic [95:0] RFC6052_PREFIX = 96'h0064_ff9b_0000_0000_0000_0000;

  typedef struct packed {
    logic [1:0] code;
    logic hairpin;
    logic [127:0] addr;
  } expect_t;

  typedef enum int {
    CORE_RUNNING,
    CORE_FALLING,
    CORE_IN_RESET,
    CORE_RELEASING
  } core_phase_t;

  // pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  logic key_valid [SLICES] = '{default: 1'b0};
  logic [127:0] key_addr [SLICES] = '{default: '0};
  logic key_family [SLICES] = '{default: 1'b0};
  logic key_role [SLICES] = '{default: 1'b0};
  logic [11:0] key_tag [SLICES] = '{default: '0};
  wire key_ready [SLICES];
  wire res_valid [SLICES];
  wire [127:0] res_addr [SLICES];
  wire [1:0] res_code [SLICES];
  wire [11:0] res_tag [SLICES];
  wire res_hairpin [SLICES];

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  eamt_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .key0_valid(key_valid[0]),
    .key0_ready(key_ready[0]),
    .key0_addr(key_addr[0]),
    .key0_family(key_family[0]),
    .key0_role(key_role[0]),
    .key0_tag(key_tag[0]),
    .res0_valid(res_valid[0]),
    .res0_addr(res_addr[0]),
    .res0_code(res_code[0]),
    .res0_tag(res_tag[0]),
    .res0_hairpin(res_hairpin[0]),
    .key1_valid(key_valid[1]),
    .key1_ready(key_ready[1]),
    .key1_addr(key_addr[1]),
    .key1_family(key_family[1]),
    .key1_role(key_role[1]),
    .key1_tag(key_tag[1]),
    .res1_valid(res_valid[1]),
    .res1_addr(res_addr[1]),
    .res1_code(res_code[1]),
    .res1_tag(res_tag[1]),
    .res1_hairpin(res_hairpin[1]),
    .key2_valid(key_valid[2]),
    .key2_ready(key_ready[2]),
    .key2_addr(key_addr[2]),
    .key2_family(key_family[2]),
    .key2_role(key_role[2]),
    .key2_tag(key_tag[2]),
    .res2_valid(res_valid[2]),
    .res2_addr(res_addr[2]),
    .res2_code(res_code[2]),
    .res2_tag(res_tag[2]),
    .res2_hairpin(res_hairpin[2]),
    .key3_valid(key_valid[3]),
    .key3_ready(key_ready[3]),
    .key3_addr(key_addr[3]),
    .key3_family(key_family[3]),
    .key3_role(key_role[3]),
    .key3_tag(key_tag[3]),
    .res3_valid(res_valid[3]),
    .res3_addr(res_addr[3]),
    .res3_code(res_code[3]),
    .res3_tag(res_tag[3]),
    .res3_hairpin(res_hairpin[3]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // run selection
  string test_name = "";
  real period_ns = 1.0;
  int errors = 0;
  int max_errors = 1;

  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    errors++;
    if (errors >= max_errors)
      $finish;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // two runs take pclk at a second phase against clk
  initial begin
    string name;
    void'($value$plusargs("test=%s", name));
    #((name == "apb_rules" || name == "reset_apb") ? 7.7 : 3.3);
    forever #5.0 pclk = ~pclk;
  end

  // case data
  string case_name = "";
  int batch_count = 0;
  int batch_start [$];
  int batch_length [$];
  logic [127:0] batch_entry [$];
  int generations = 0;
  int key_count [SLICES] = '{default: 0};
  logic [127:0] case_addr [SLICES][$];
  logic case_family [SLICES][$];
  logic case_role [SLICES][$];
  logic [11:0] case_tag [SLICES][$];
  expect_t case_expect [SLICES][$];

  function automatic void skip_header(int fd, string name);
    int c;
    c = $fgetc(fd);
    if (c != 35)
      fail($sformatf("%s: first line is not a comment", name));
    while (c != 10 && c != -1)
      c = $fgetc(fd);
  endfunction

  function automatic void load_batches();
    string name;
    int fd;
    int length;
    logic [127:0] entry;
    logic [127:0] extra;
    name = $sformatf("tests/cases/%s/batches.txt", case_name);
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return;
    end
    skip_header(fd, name);
    if ($fscanf(fd, "%h", batch_count) != 1 || batch_count < 1)
      fail($sformatf("%s: no batch count", name));
    for (int b = 0; b < batch_count; b++) begin
      if ($fscanf(fd, "%h", length) != 1 || length < 1 || length > 256)
        fail($sformatf("%s: batch %0d has no valid length", name, b + 1));
      batch_start.push_back(batch_entry.size());
      batch_length.push_back(length);
      for (int i = 0; i < length; i++) begin
        if ($fscanf(fd, "%h", entry) != 1)
          fail($sformatf("%s: batch %0d entry %0d unparsed", name, b + 1, i));
        batch_entry.push_back(entry);
      end
    end
    if ($fscanf(fd, "%h", extra) != -1)
      fail($sformatf("%s: text after the last batch", name));
    $fclose(fd);
  endfunction

  function automatic void load_keys(int s);
    string name;
    int fd;
    int count;
    int covered;
    int family;
    int role;
    int tag;
    int code;
    int hairpin;
    logic [127:0] addr;
    logic [127:0] result;
    logic [127:0] extra;
    name = $sformatf("tests/cases/%s/keys%0d.txt", case_name, s);
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return;
    end
    skip_header(fd, name);
    if ($fscanf(fd, "%h %h", count, covered) != 2)
      fail($sformatf("%s: no key count", name));
    if (covered != batch_count)
      fail($sformatf("%s: covers %0d generations, batches.txt has %0d batches", name, covered, batch_count));
    generations = covered;
    key_count[s] = count;
    for (int k = 0; k < count; k++) begin
      if ($fscanf(fd, "%h %h %h %h", family, role, tag, addr) != 4)
        fail($sformatf("%s: key %0d unparsed", name, k));
      if (family > 1 || role > 1 || tag >= TAGS)
        fail($sformatf("%s: key %0d out of range", name, k));
      case_family[s].push_back(family[0]);
      case_role[s].push_back(role[0]);
      case_tag[s].push_back(tag[11:0]);
      case_addr[s].push_back(addr);
      for (int g = 0; g <= covered; g++) begin
        if ($fscanf(fd, "%h %h %h", code, hairpin, result) != 3)
          fail($sformatf("%s: key %0d generation %0d unparsed", name, k, g));
        if (code > 2 || hairpin > 1)
          fail($sformatf("%s: key %0d generation %0d out of range", name, k, g));
        case_expect[s].push_back('{code: code[1:0], hairpin: hairpin[0], addr: result});
      end
    end
    if ($fscanf(fd, "%h", extra) != -1)
      fail($sformatf("%s: text after the last key", name));
    $fclose(fd);
  endfunction

  function automatic expect_t expected(int s, int index, int generation);
    return case_expect[s][index * (generations + 1) + generation];
  endfunction

  function automatic int entry_slots(int b);
    int slots = 0;
    for (int i = 0; i < batch_length[b - 1]; i++)
      if (batch_entry[batch_start[b - 1] + i][107:104] <= 4'd10)
        slots++;
    return slots;
  endfunction

  // bench state seen from the ports
  longint cycle = 0;
  core_phase_t core_phase = CORE_FALLING;
  bit power_on = 1'b1;
  longint reset_fall_edge = 0;
  longint reset_rise_edge = -1;
  int release_edge = RELEASE_EDGE;
  int apb_release_edges = APB_RELEASE_EDGES;
  int bridge_edge = BRIDGE_EDGE;
  bit fall_seen = 1'b0;
  bit quiet_fall = 1'b0;
  bit commit_open = 1'b0;
  bit released [SLICES] = '{default: 1'b0};
  bit key_at_release [SLICES] = '{default: 1'b0};

  int generation [SLICES] = '{default: 0};
  int swaps [SLICES] = '{default: 0};
  longint swap_edge [SLICES] = '{default: -1};
  bit commit_pending [SLICES] = '{default: 1'b0};
  int commit_serial = 0;
  int commit_length = 0;
  int commit_slots = 0;
  longint commit_edge = 0;
  int hold_serial [SLICES] = '{default: 0};
  longint hold_end [SLICES] = '{default: -1};
  longint hold_detected_edge = -1;
  longint low_start [SLICES] = '{default: -1};
  bit run_valid [SLICES] = '{default: 1'b0};

  bit inflight_busy [SLICES][TAGS] = '{default: '{default: 1'b0}};
  int inflight_index [SLICES][TAGS];
  int inflight_generation [SLICES][TAGS];
  longint inflight_accept [SLICES][TAGS];
  int inflight_count [SLICES] = '{default: 0};
  int order_tag [SLICES][$];
  longint order_accept [SLICES][$];
  longint last_direct_accept [SLICES] = '{default: -1};
  longint last_result_edge [SLICES] = '{default: -1};
  int worst_latency = 0;

  // traffic
  bit traffic_on = 1'b0;
  bit traffic_loop = 1'b0;
  int gap_percent = 0;
  int withdraw_percent = 0;
  int plan [SLICES][$];
  int offer_index [SLICES] = '{default: -1};
  longint boundary_from [SLICES] = '{default: -1};
  longint boundary_to [SLICES] = '{default: -1};
  int boundary_generation [SLICES] = '{default: 0};
  int boundary_next [SLICES] = '{default: 0};
  int boundary_keys [SLICES] = '{default: 0};
  longint accepted_total [SLICES] = '{default: 0};
  longint results_total [SLICES] = '{default: 0};

  // own counts of the event counters, cleared with rst_n at the ports
  longint event_count [SLICES][6] = '{default: '{default: 0}};

  // throughput window
  bit stat_on = 1'b0;
  longint window_offered [SLICES] = '{default: 0};
  longint window_accepted [SLICES] = '{default: 0};
  longint tag_stalls [SLICES] = '{default: 0};

  // per edge record of key_ready low, offers, hold cycles and re-entry cycles
  bit record_on = 1'b0;
  logic [3:0] cycle_mark [SLICES][longint];

  function automatic void mark_edge(int s, longint at_edge, logic [3:0] mark);
    if (!record_on)
      return;
    if (cycle_mark[s].exists(at_edge))
      cycle_mark[s][at_edge] |= mark;
    else
      cycle_mark[s][at_edge] = mark;
  endfunction

  function automatic logic [3:0] edge_marks(int s, longint at_edge);
    return cycle_mark[s].exists(at_edge) ? cycle_mark[s][at_edge] : 4'b0000;
  endfunction

  function automatic void drop_in_flight();
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < TAGS; t++)
        inflight_busy[s][t] = 1'b0;
      inflight_count[s] = 0;
      order_tag[s].delete();
      order_accept[s].delete();
      last_direct_accept[s] = -1;
      generation[s] = 0;
      swaps[s] = 0;
      swap_edge[s] = -1;
      commit_pending[s] = 1'b0;
      run_valid[s] = 1'b0;
      for (int e = 0; e < 6; e++)
        event_count[s][e] = 0;
    end
  endfunction

  function automatic string key_text(int s, int index);
    return $sformatf("key %0d (family %0d role %0d tag %03h addr %032h)", index, case_family[s][index],
                     case_role[s][index], case_tag[s][index], case_addr[s][index]);
  endfunction

  function automatic void check_result(int s);
    int tag;
    int index;
    int key_generation;
    longint accept;
    longint latency;
    expect_t want;
    tag = int'(res_tag[s]);
    if ($isunknown({res_addr[s], res_code[s], res_tag[s], res_hairpin[s]}))
      fail($sformatf("edge %0d slice %0d: result fields unknown", cycle, s));
    if (!inflight_busy[s][tag]) begin
      fail($sformatf("edge %0d slice %0d: result without a key, tag %03h code %0d hairpin %0d addr %032h",
                     cycle, s, tag, res_code[s], res_hairpin[s], res_addr[s]));
      return;
    end
    index = inflight_index[s][tag];
    key_generation = inflight_generation[s][tag];
    accept = inflight_accept[s][tag];
    latency = cycle - accept;
    want = expected(s, index, key_generation);
    if (res_code[s] != want.code || res_hairpin[s] != want.hairpin || res_addr[s] != want.addr)
      fail({$sformatf("edge %0d slice %0d: %s accepted at edge %0d, generation %0d: ", cycle, s,
                      key_text(s, index), accept, key_generation),
            $sformatf("expected code %0d hairpin %0d addr %032h, seen code %0d hairpin %0d addr %032h", want.code,
                      want.hairpin, want.addr, res_code[s], res_hairpin[s], res_addr[s])});
    if (!want.hairpin) begin
      if (latency != LATENCY)
        fail($sformatf("edge %0d slice %0d: %s accepted at edge %0d gave its result after %0d cycles", cycle, s,
                       key_text(s, index), accept, latency));
      if (accept <= last_direct_accept[s])
        fail($sformatf("edge %0d slice %0d: %s left out of order", cycle, s, key_text(s, index)));
      last_direct_accept[s] = accept;
      if (latency > worst_latency)
        worst_latency = int'(latency);
    end else if (latency <= LATENCY || latency > HAIRPIN_LIMIT) begin
      fail($sformatf("edge %0d slice %0d: hairpin %s accepted at edge %0d gave its result after %0d cycles",
                     cycle, s, key_text(s, index), accept, latency));
    end
    inflight_busy[s][tag] = 1'b0;
    inflight_count[s]--;
    last_result_edge[s] = cycle;
    results_total[s]++;
    if (res_code[s] == 2'd1)
      event_count[s][1]++;
    else if (res_code[s] == 2'd2)
      event_count[s][2]++;
    else if (res_code[s] == 2'd0)
      event_count[s][3]++;
    if (res_hairpin[s]) begin
      event_count[s][4]++;
      mark_edge(s, cycle - LATENCY, MARK_REENTRY);
    end
  endfunction

  function automatic void accept_key(int s);
    int index;
    int tag;
    index = offer_index[s];
    tag = int'(case_tag[s][index]);
    if (generation[s] > generations)
      fail($sformatf("edge %0d slice %0d: generation %0d is beyond case %s", cycle, s, generation[s], case_name));
    inflight_busy[s][tag] = 1'b1;
    inflight_index[s][tag] = index;
    inflight_generation[s][tag] = generation[s];
    inflight_accept[s][tag] = cycle;
    inflight_count[s]++;
    order_tag[s].push_back(tag);
    order_accept[s].push_back(cycle);
    accepted_total[s]++;
    event_count[s][0]++;
    offer_index[s] = -1;
  endfunction

  function automatic void check_deadlines(int s);
    int tag;
    int limit;
    while (order_tag[s].size() > 0 && (!inflight_busy[s][order_tag[s][0]] ||
           inflight_accept[s][order_tag[s][0]] != order_accept[s][0])) begin
      void'(order_tag[s].pop_front());
      void'(order_accept[s].pop_front());
    end
    foreach (order_tag[s][i]) begin
      tag = order_tag[s][i];
      if (inflight_busy[s][tag] && inflight_accept[s][tag] == order_accept[s][i]) begin
        limit = expected(s, inflight_index[s][tag], inflight_generation[s][tag]).hairpin ? HAIRPIN_LIMIT : LATENCY;
        if (cycle >= order_accept[s][i] + limit) begin
          fail($sformatf("edge %0d slice %0d: no result %0d cycles after %s accepted at edge %0d, generation %0d",
                       cycle, s, limit, key_text(s, inflight_index[s][tag]), order_accept[s][i],
                       inflight_generation[s][tag]));
          inflight_busy[s][tag] = 1'b0;
          inflight_count[s]--;
        end
      end
    end
  endfunction

  // a low run of key_ready that is long enough to be a hold ends at F
  function automatic void end_low_run(int s, longint length);
    if (length < HOLD_MIN)
      return;
    if (!commit_pending[s]) begin
      fail($sformatf("edge %0d slice %0d: key_ready low for %0d cycles without a committed batch", cycle, s,
                     length));
      return;
    end
    commit_pending[s] = 1'b0;
    swap_edge[s] = cycle + SWAP_EDGES;
    boundary_from[s] = swap_edge[s] - 8;
    boundary_to[s] = swap_edge[s] + 4;
    boundary_generation[s] = generation[s];
    hold_serial[s] = commit_serial;
    hold_end[s] = cycle;
    hold_detected_edge = cycle;
    for (longint e = cycle - length; e < cycle; e++)
      mark_edge(s, e, MARK_HELD);
    event_count[s][5] += commit_slots;
    if (s == 0)
      $display("edge %0d: hold of %0d cycles for %0d entries ends, last result at edge %0d", cycle, length,
               commit_length, last_result_edge[s]);
    if (length <= commit_length)
      fail($sformatf("edge %0d slice %0d: hold of %0d cycles is shorter than the batch of %0d entries", cycle, s,
                     length, commit_length));
    if (inflight_count[s] != 0)
      fail($sformatf("edge %0d slice %0d: %0d lookups still in flight at F", cycle, s, inflight_count[s]));
    if (last_result_edge[s] >= cycle - commit_length - 2)
      fail($sformatf("edge %0d slice %0d: a result left at edge %0d, after the stream of %0d entries could start",
                     cycle, s, last_result_edge[s], commit_length));
    for (int t = 0; t < SLICES; t++)
      if (t != s && hold_serial[t] == commit_serial && hold_end[t] != cycle)
        fail($sformatf("edge %0d: slices %0d and %0d leave the hold at different edges", cycle, s, t));
  endfunction

  // a key whose result differs between the old and the new table, offered around the swap
  function automatic int boundary_key(int s);
    int index;
    for (int i = 0; i < key_count[s]; i++) begin
      index = (boundary_next[s] + i) % key_count[s];
      if (boundary_generation[s] < generations &&
          expected(s, index, boundary_generation[s]) != expected(s, index, boundary_generation[s] + 1) &&
          !inflight_busy[s][case_tag[s][index]]) begin
        boundary_next[s] = index + 1;
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void next_offer(int s, bit accepted);
    int index;
    bit running;
    running = core_phase == CORE_RUNNING;
    if (offer_index[s] >= 0 && !accepted) begin
      if (!traffic_on || (running && withdraw_percent > 0 && $urandom_range(99) < withdraw_percent)) begin
        plan[s].push_front(offer_index[s]);
        offer_index[s] = -1;
      end
    end
    if (traffic_on && traffic_loop && plan[s].size() == 0)
      for (int k = 0; k < key_count[s]; k++)
        plan[s].push_back(k);
    if (offer_index[s] < 0 && traffic_on && running && cycle + 1 >= boundary_from[s] &&
        cycle + 1 <= boundary_to[s]) begin
      offer_index[s] = boundary_key(s);
      if (offer_index[s] >= 0)
        boundary_keys[s]++;
    end
    if (offer_index[s] < 0 && traffic_on && plan[s].size() > 0) begin
      if (!running || gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
        index = plan[s][0];
        if (!inflight_busy[s][case_tag[s][index]]) begin
          void'(plan[s].pop_front());
          offer_index[s] = index;
        end else begin
          tag_stalls[s]++;
        end
      end
    end
  endfunction

  function automatic void slice_edge(int s);
    bit strict;
    bit accepted;
    if (swap_edge[s] >= 0 && cycle == swap_edge[s]) begin
      generation[s]++;
      swaps[s]++;
      swap_edge[s] = -1;
    end

    if (power_on && core_phase == CORE_FALLING)
      return;
    strict = core_phase == CORE_IN_RESET || (core_phase == CORE_RELEASING && !released[s]);
    if (core_phase == CORE_RUNNING && $isunknown({key_ready[s], res_valid[s]}))
      fail($sformatf("edge %0d slice %0d: key_ready or res_valid unknown", cycle, s));
    if (res_valid[s] === 1'b0 && (res_code[s] !== 2'd0 || res_hairpin[s] !== 1'b0))
      fail($sformatf("edge %0d slice %0d: res_valid low with res_code %0d and res_hairpin %0d", cycle, s,
                     res_code[s], res_hairpin[s]));

    // ports in reset
    if (core_phase == CORE_FALLING && quiet_fall && !key_ready[s])
      fail($sformatf("edge %0d slice %0d: key_ready low %0d edges after rst_n fell, with no lookup or batch under way",
                     cycle, s, cycle - reset_fall_edge));
    if (strict && core_phase == CORE_IN_RESET && key_ready[s])
      fail($sformatf("edge %0d slice %0d: key_ready high %0d edges after rst_n fell", cycle, s,
                     cycle - reset_fall_edge));
    if (strict && res_valid[s])
      fail($sformatf("edge %0d slice %0d: res_valid high while in reset, tag %03h", cycle, s, res_tag[s]));
    if (core_phase == CORE_RELEASING && !released[s] && key_ready[s]) begin
      released[s] = 1'b1;
      key_at_release[s] = key_valid[s];
      strict = 1'b0;
      if (s == 0)
        $display("edge %0d: key_ready high %0d edges after rst_n rose", cycle, cycle - reset_rise_edge);
      if (cycle - reset_rise_edge != release_edge)
        fail($sformatf("edge %0d slice %0d: key_ready high %0d edges after rst_n rose", cycle, s,
                       cycle - reset_rise_edge));
    end

    // results, then the end of a hold, then keys
    if (res_valid[s] && !strict)
      check_result(s);
    if (!key_ready[s]) begin
      if (low_start[s] < 0)
        low_start[s] = cycle;
    end else begin
      if (low_start[s] >= 0 && run_valid[s])
        end_low_run(s, cycle - low_start[s]);
      low_start[s] = -1;
      run_valid[s] = !strict;
    end
    accepted = key_valid[s] && key_ready[s] && !strict;
    if (stat_on && key_valid[s])
      window_offered[s]++;
    if (stat_on && !key_ready[s])
      mark_edge(s, cycle, MARK_LOW);
    if (stat_on && key_valid[s])
      mark_edge(s, cycle, MARK_OFFERED);
    if (accepted) begin
      accept_key(s);
      if (stat_on)
        window_accepted[s]++;
    end
    if (core_phase == CORE_RUNNING || core_phase == CORE_FALLING)
      check_deadlines(s);
    next_offer(s, accepted);
  endfunction

  // ports are judged just before each rising edge and driven at the falling edge, away from any race
  logic next_valid [SLICES] = '{default: 1'b0};
  logic [127:0] next_addr [SLICES] = '{default: '0};
  logic next_family [SLICES] = '{default: 1'b0};
  logic next_role [SLICES] = '{default: 1'b0};
  logic [11:0] next_tag [SLICES] = '{default: '0};

  always @(negedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      key_valid[s] = next_valid[s];
      key_addr[s] = next_addr[s];
      key_family[s] = next_family[s];
      key_role[s] = next_role[s];
      key_tag[s] = next_tag[s];
    end
  end

  always @(negedge clk) begin
    #(period_ns / 2.0 - 0.02);
    cycle++;
    for (int s = 0; s < SLICES; s++)
      slice_edge(s);

    // reset phases
    if (core_phase == CORE_FALLING && !power_on && !key_ready[0] && !fall_seen) begin
      fall_seen = 1'b1;
      $display("edge %0d: key_ready low %0d edges after rst_n fell", cycle, cycle - reset_fall_edge);
    end
    if (core_phase == CORE_FALLING && cycle >= reset_fall_edge + RESET_SEEN_EDGES - 1) begin
      drop_in_flight();
      core_phase = CORE_IN_RESET;
    end
    if (core_phase == CORE_IN_RESET && reset_rise_edge >= 0) begin
      core_phase = CORE_RELEASING;
      for (int s = 0; s < SLICES; s++)
        released[s] = 1'b0;
    end
    if (core_phase == CORE_RELEASING) begin
      if (released[0] && released[1] && released[2] && released[3]) begin
        core_phase = CORE_RUNNING;
        power_on = 1'b0;
      end else if (cycle > reset_rise_edge + release_edge) begin
        fail($sformatf("edge %0d: key_ready still low %0d edges after rst_n rose", cycle, cycle - reset_rise_edge));
      end
    end

    // every hold has a commit
    if (hold_detected_edge == cycle)
      for (int s = 0; s < SLICES; s++)
        if (commit_pending[s])
          fail($sformatf("edge %0d: slice %0d is still held while another slice left the hold", cycle, s));
    if ((commit_pending[0] || commit_pending[1] || commit_pending[2] || commit_pending[3]) &&
        cycle > commit_edge + 3000)
      fail($sformatf("edge %0d: no hold seen for the batch committed at edge %0d", cycle, commit_edge));

    for (int s = 0; s < SLICES; s++) begin
      next_valid[s] = offer_index[s] >= 0;
      if (offer_index[s] >= 0) begin
        next_addr[s] = case_addr[s][offer_index[s]];
        next_family[s] = case_family[s][offer_index[s]];
        next_role[s] = case_role[s][offer_index[s]];
        next_tag[s] = case_tag[s][offer_index[s]];
      end else begin
        next_addr[s] = {$urandom, $urandom, $urandom, $urandom};
        next_family[s] = 1'($urandom);
        next_role[s] = 1'($urandom);
        next_tag[s] = 12'($urandom);
      end
    end
  end

  // apb
  // a finished access leaves psel high, so that the next access can follow back to back
  bit apb_claimed = 1'b0;
  int apb_waits = 0;
  logic [31:0] staged_word [3] = '{default: '0};
  bit staged_word_known [3] = '{default: 1'b0};

  always @(negedge pclk) begin
    #0.5;
    if (!apb_claimed) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  end

  // pclk_cycle names the next rising pclk edge from just before it until just before the one after
  longint pclk_cycle = 0;
  longint presetn_rise_edge = 0;

  // rising pclk edges, and their count when rst_n last rose
  longint pclk_edges = 0;
  longint rst_n_rise_pclk = 0;

  always @(posedge pclk)
    pclk_edges++;

  always @(negedge pclk) begin
    #4.8;
    pclk_cycle++;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge pclk);
    apb_claimed = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    #4.9;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (!presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_claimed = 1'b0;
        rdata = '0;
        error = 1'b1;
        return;
      end
      if (waits > 200) begin
        fail($sformatf("apb %s of %03h got no pready in 200 pclk cycles", write ? "write" : "read", address));
        $finish;
      end
      #4.9;
    end
    apb_waits = waits;
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown({apb_prdata, apb_pslverr}))
      fail($sformatf("apb %s of %03h: prdata or pslverr unknown", write ? "write" : "read", address));
    apb_claimed = 1'b0;
  endtask

  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error)
      fail($sformatf("apb write of %08h to %03h refused", wdata, address));
  endtask

  task automatic apb_read_ok(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, 32'h0, rdata, error);
    if (error)
      fail($sformatf("apb read of %03h refused", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] rdata;
    apb_read_ok(address, rdata);
    if ((rdata & mask) !== value)
      fail($sformatf("apb read of %03h gave %08h, expected %08h under mask %08h", address, rdata, value, mask));
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (!error)
      fail($sformatf("apb write of %08h to %03h (%s) was not refused", wdata, address, what));
  endtask

  task automatic apb_read_refused(input logic [11:0] address, input string what, input bit zero);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b0, address, 32'h0, rdata, error);
    if (!error)
      fail($sformatf("apb read of %03h (%s) was not refused", address, what));
    if (zero && rdata != 32'h0)
      fail($sformatf("apb read of %03h (%s) gave %08h, expected zero", address, what, rdata));
  endtask

  // software steps
  int staged_length = 0;
  int staged_slots = 0;

  // like the table software, skip words that the registers already hold
  task automatic stage_entry(input logic [127:0] entry);
    for (int i = 0; i < 3; i++)
      if (!staged_word_known[i] || staged_word[i] != entry[32 * i +: 32]) begin
        apb_write_ok(ADDR_STAGE_DATA0 + 12'(4 * i), entry[32 * i +: 32]);
        staged_word[i] = entry[32 * i +: 32];
        staged_word_known[i] = 1'b1;
      end
    apb_write_ok(ADDR_STAGE_DATA3, entry[127:96]);
  endtask

  // entries past the case's batch load only the IPv6 holding register, which no later write uses
  task automatic load_batch(input int b, input int padded_length);
    logic [127:0] entry;
    int length;
    length = batch_length[b - 1];
    apb_write_ok(ADDR_STAGE_INDEX, 32'h0);
    for (int i = 0; i < length; i++)
      stage_entry(batch_entry[batch_start[b - 1] + i]);
    staged_slots = entry_slots(b);
    for (int i = length; i < padded_length; i++) begin
      entry = '0;
      entry[107:104] = 4'd9;
      stage_entry(entry);
      staged_slots++;
    end
    if (padded_length > length)
      length = padded_length;
    apb_expect(ADDR_STAGE_INDEX, 32'hffff_ffff, 32'(length % 256));
    apb_write_ok(ADDR_BATCH_LEN, 32'(length));
    staged_length = length;
  endtask

  task automatic commit();
    commit_serial++;
    commit_length = staged_length;
    commit_slots = staged_slots;
    commit_edge = cycle;
    for (int s = 0; s < SLICES; s++)
      commit_pending[s] = 1'b1;
    apb_write_ok(ADDR_CTRL, 32'h1);
  endtask

  task automatic check_status(input logic [31:0] status, input string when);
    if ((status & ~32'h0000_ff03) != 32'h0)
      fail($sformatf("STATUS %08h %s: unnamed bits set", status, when));
    if (status[0])
      fail($sformatf("STATUS %08h %s: busy", status, when));
    if (status[1] != swaps[0][0] || status[15:8] != 8'(swaps[0]))
      fail($sformatf("STATUS %08h %s: expected version %0d and %0d batches", status, when, swaps[0] % 2,
                     swaps[0] % 256));
  endtask

  task automatic wait_batch_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read_ok(ADDR_STATUS, status);
      polls++;
      if (polls > 100) begin
        fail("STATUS.busy stays high after a commit");
        return;
      end
    end while (status[0]);
    for (int s = 0; s < SLICES; s++)
      if (commit_pending[s] || swap_edge[s] >= 0)
        fail($sformatf("STATUS.busy low at edge %0d before the swap is due at slice %0d", cycle, s));
    check_status(status, "after the swap");
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hold(input int length);
    longint mark;
    mark = cycle;
    while (!(low_start[0] >= 0 && cycle - low_start[0] >= length && commit_pending[0])) begin
      @(posedge clk);
      if (cycle > mark + 3000) begin
        fail("bench: no hold to interrupt");
        return;
      end
    end
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (plan[0].size() + plan[1].size() + plan[2].size() + plan[3].size() > 0 ||
           offer_index[0] >= 0 || offer_index[1] >= 0 || offer_index[2] >= 0 || offer_index[3] >= 0 ||
           inflight_count[0] + inflight_count[1] + inflight_count[2] + inflight_count[3] > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fail("traffic does not drain");
        $finish;
      end
    end
    traffic_on = 1'b0;
    wait_edges(4);
  endtask

  task automatic plan_all_keys(input int rounds);
    for (int s = 0; s < SLICES; s++)
      for (int r = 0; r < rounds; r++)
        for (int k = 0; k < key_count[s]; k++)
          plan[s].push_back(k);
  endtask

  task automatic pass_all_keys(input int gap);
    gap_percent = gap;
    withdraw_percent = gap > 0 ? 20 : 0;
    plan_all_keys(1);
    traffic_on = 1'b1;
    wait_drained();
  endtask

  task automatic stop_traffic();
    traffic_loop = 1'b0;
    for (int s = 0; s < SLICES; s++)
      plan[s].delete();
    wait_drained();
  endtask

  // with nothing in flight and no batch, key_ready can only fall through the reset
  task automatic core_reset_assert();
    quiet_fall = !commit_open;
    for (int s = 0; s < SLICES; s++)
      if (inflight_count[s] != 0 || commit_pending[s] || low_start[s] >= 0)
        quiet_fall = 1'b0;
    rst_n = 1'b0;
    reset_fall_edge = cycle;
    reset_rise_edge = -1;
    fall_seen = 1'b0;
    core_phase = CORE_FALLING;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    reset_rise_edge = cycle;
    rst_n_rise_pclk = pclk_edges;
  endtask

  task automatic wait_core_released();
    while (core_phase != CORE_RUNNING)
      @(posedge clk);
  endtask

  task automatic check_key_at_release();
    for (int s = 0; s < SLICES; s++)
      if (!key_at_release[s])
        fail($sformatf("bench: no key offered on slice %0d in the first cycle after rst_n", s));
  endtask

  // a clk register access right after rst_n may be refused while the bridge comes up
  task automatic status_after_core_reset();
    logic [31:0] status;
    logic error;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, status, error);
      tries++;
      if (tries > 10) begin
        fail("STATUS refused ten times after rst_n");
        return;
      end
    end while (error);
    check_status(status, "in the first access after rst_n");
  endtask

  // a clk register access set up at the pclk edge bridge_edge after rst_n rose is served, and one
  // set up an edge earlier is refused
  task automatic status_at_bridge_edge(input bit early);
    logic [31:0] status;
    logic error;
    longint setup_edge;
    setup_edge = rst_n_rise_pclk + bridge_edge - longint'(early);
    if (pclk_edges >= setup_edge - 1) begin
      fail("bench: pclk edge for the access after rst_n already passed");
      return;
    end
    while (pclk_edges < setup_edge - 1) begin
      @(posedge pclk);
      #0.1;
    end
    apb_access(1'b0, ADDR_STATUS, 32'h0, status, error);
    if (early && !error)
      fail($sformatf("STATUS set up at pclk edge %0d after rst_n rose was served", setup_edge - rst_n_rise_pclk));
    if (!early && error)
      fail($sformatf("STATUS set up at pclk edge %0d after rst_n rose was refused", setup_edge - rst_n_rise_pclk));
    if (!early && !error)
      check_status(status, "in the first access that the bridge serves after rst_n");
  endtask

  task automatic check_counters();
    logic [31:0] value;
    apb_write_ok(ADDR_CTRL, 32'h2);
    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e < 6; e++) begin
        apb_read_ok(ADDR_COUNT + 12'(32 * s + 4 * e), value);
        if (value != 32'(event_count[s][e]))
          fail($sformatf("COUNT[%0d][%0d] is %0d, expected %0d", s, e, value, event_count[s][e]));
      end
  endtask

  task automatic power_on_reset();
    #20.37;
    core_reset_release();
    read_id_across_presetn(0.0);
    wait_core_released();
    repeat (8) @(posedge pclk);
  endtask

  // runs
  task automatic run_batches_in_turn();
    pass_all_keys(25);
    for (int b = 1; b <= batch_count; b++) begin
      load_batch(b, 0);
      commit();
      wait_batch_done();
      pass_all_keys(25);
    end
  endtask

  task automatic check_basic_rows();
    bit seen [string];
    bit domain [logic [95:0]];
    string rows [$];
    expect_t want;
    logic [95:0] upper;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < key_count[s]; k++) begin
        want = expected(s, k, generations);
        upper = case_addr[s][k][127:32];
        if (case_family[s][k] && (want.code == 2'd1 || want.hairpin))
          if (upper != RFC6052_PREFIX)
            domain[upper] = 1'b1;
      end
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < key_count[s]; k++) begin
        want = expected(s, k, generations);
        upper = case_addr[s][k][127:32];
        if (!case_family[s][k]) begin
          seen[want.code == 2'd1 ? "ipv4 hit" : "ipv4 fallback"] = 1'b1;
          if (upper != '0)
            seen["ipv4 key with upper bits set"] = 1'b1;
        end else if (want.hairpin) begin
          seen[upper == RFC6052_PREFIX ? "ipv6 destination hairpin by fallback" :
               "ipv6 destination hairpin by hit"] = 1'b1;
        end else if (want.code == 2'd1) begin
          seen[case_role[s][k] ? "ipv6 destination hit" : "ipv6 source hit"] = 1'b1;
        end else if (want.code == 2'd2) begin
          seen[case_role[s][k] ? "ipv6 destination fallback" : "ipv6 source fallback"] = 1'b1;
        end else begin
          seen[domain.exists(upper) ? "ipv6 miss in a valid domain" : "ipv6 miss without a domain"] = 1'b1;
        end
      end
    rows = '{"ipv4 hit", "ipv4 fallback", "ipv4 key with upper bits set", "ipv6 source hit",
             "ipv6 destination hairpin by hit", "ipv6 destination hairpin by fallback", "ipv6 source fallback",
             "ipv6 destination fallback", "ipv6 miss in a valid domain", "ipv6 miss without a domain"};
    foreach (rows[i])
      if (!seen.exists(rows[i]))
        fail($sformatf("case %s has no key for the row %s", case_name, rows[i]));
    if (seen.exists("ipv6 destination hit"))
      fail($sformatf("case %s expects an ipv6 destination hit without a hairpin", case_name));
  endtask

  task automatic run_workload();
    longint start_edge;
    longint end_edge;
    realtime start_time;
    realtime end_time;
    longint mark;
    logic [3:0] marks;
    bit low;
    bit in_hold;
    bit reentry;
    longint held;
    longint reentries;
    longint both;
    longint low_offered;
    longint by_hold;
    longint by_reentry;
    longint reentry_ready;
    longint offered_taken;
    longint unexplained;
    longint unexplained_edges [$];
    longint denominator;
    longint figure;
    longint worst;
    string listed;
    string failures [$];

    // the last two batches are committed in mid-traffic
    for (int b = 1; b <= batch_count - 2; b++) begin
      load_batch(b, 0);
      commit();
      wait_batch_done();
    end
    load_batch(batch_count - 1, 0);

    gap_percent = 0;
    withdraw_percent = 0;
    start_edge = cycle;
    start_time = $realtime;
    for (int s = 0; s < SLICES; s++)
      cycle_mark[s].delete();
    record_on = 1'b1;
    stat_on = 1'b1;
    traffic_loop = 1'b1;
    traffic_on = 1'b1;
    while (accepted_total[0] < 1000)
      @(posedge clk);
    commit();
    wait_batch_done();
    load_batch(batch_count, 0);
    mark = accepted_total[0];
    while (accepted_total[0] < mark + 500)
      @(posedge clk);
    commit();
    wait_batch_done();
    mark = accepted_total[0];
    while (accepted_total[0] < mark + key_count[0])
      @(posedge clk);
    stat_on = 1'b0;
    end_time = $realtime;
    end_edge = cycle;
    stop_traffic();
    check_counters();

    // re-entries of the window's last keys give their hairpin results after it
    while (cycle < end_edge + HAIRPIN_LIMIT)
      @(posedge clk);
    record_on = 1'b0;

    // each window edge counts once, a held edge before a re-entry edge
    // the figure counts offered edges only, as the window opens an edge before the first key is offered
    worst = 1000000;
    for (int s = 0; s < SLICES; s++) begin
      held = 0;
      reentries = 0;
      both = 0;
      low_offered = 0;
      by_hold = 0;
      by_reentry = 0;
      reentry_ready = 0;
      offered_taken = 0;
      unexplained = 0;
      unexplained_edges.delete();
      for (longint e = start_edge + 1; e <= end_edge; e++) begin
        marks = edge_marks(s, e);
        low = (marks & MARK_LOW) != 0;
        in_hold = (marks & MARK_HELD) != 0;
        reentry = (marks & MARK_REENTRY) != 0;
        if (in_hold)
          held++;
        if (reentry)
          reentries++;
        if (in_hold && reentry)
          both++;
        if (reentry && !low) begin
          reentry_ready++;
          if (reentry_ready <= REPORTED_EDGES)
            $display("slice %0d: key_ready high at edge %0d, the re-entry of the hairpin result at edge %0d", s, e,
                     e + LATENCY);
        end
        if ((marks & MARK_OFFERED) != 0 && (in_hold || reentry))
          offered_taken++;
        if (low && (marks & MARK_OFFERED) != 0) begin
          low_offered++;
          if (in_hold) begin
            by_hold++;
          end else if (reentry) begin
            by_reentry++;
          end else begin
            unexplained++;
            if (unexplained_edges.size() < REPORTED_EDGES)
              unexplained_edges.push_back(e);
          end
        end
      end
      denominator = window_offered[s] - offered_taken;
      figure = denominator > 0 ? 1000 * window_accepted[s] / denominator : 0;
      $display("slice %0d: %0d keys accepted in %0d window cycles, %0d offered, %0d held, %0d re-entries, %0d both",
               s, window_accepted[s], end_edge - start_edge, window_offered[s], held, reentries, both);
      $display("slice %0d: key_ready low in %0d offered cycles, %0d held, %0d re-entries, %0d unexplained", s,
               low_offered, by_hold, by_reentry, unexplained);
      $display("slice %0d: %0d tag stalls", s, tag_stalls[s]);
      if (unexplained > 0) begin
        listed = "";
        foreach (unexplained_edges[i])
          listed = {listed, $sformatf(" %0d", unexplained_edges[i])};
        if (unexplained > REPORTED_EDGES)
          listed = {listed, " ..."};
        failures.push_back($sformatf("slice %0d: key_ready low unexplained in %0d offered cycles, at edges%s", s,
                                     unexplained, listed));
      end
      if (reentry_ready > 0)
        failures.push_back($sformatf("slice %0d: key_ready high in %0d re-entry cycles", s, reentry_ready));
      if (figure < worst)
        worst = figure;
    end
    foreach (failures[i])
      fail(failures[i]);
    $display("FIGURE lookups_per_kcycle %0d", worst);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE cycles %0d", end_edge - start_edge);
    $display("FIGURE traffic_start_ns %0d", longint'(start_time));
    $display("FIGURE traffic_end_ns %0d", longint'(end_time));
  endtask

  // keys whose results differ between two generations go first, so that a stray swap shows
  task automatic plan_changed_keys(input int old_generation, input int count);
    int changed [$];
    for (int s = 0; s < SLICES; s++) begin
      changed.delete();
      for (int k = 0; k < key_count[s]; k++)
        if (expected(s, k, old_generation) != expected(s, k, old_generation + 1))
          changed.push_back(k);
      if (changed.size() == 0) begin
        fail($sformatf("case %s has no key on slice %0d that changes after generation %0d", case_name, s,
                       old_generation));
        continue;
      end
      for (int i = 0; i < count; i++)
        plan[s].push_front(changed[i % changed.size()]);
    end
  endtask

  // keys whose first pass re-enters under the old or the new table
  task automatic plan_hairpins(input int old_generation, input int count);
    int k;
    for (int s = 0; s < SLICES; s++) begin
      k = 0;
      while (plan[s].size() < count) begin
        if (expected(s, k, old_generation).hairpin || expected(s, k, old_generation + 1).hairpin ||
            $urandom_range(99) < 15)
          plan[s].push_back(k);
        k = (k + 1) % key_count[s];
      end
    end
  endtask

  task automatic run_hairpin_commit();
    int delay [2];
    delay = '{150, 97};
    for (int b = 1; b <= batch_count - 2; b++) begin
      load_batch(b, 0);
      commit();
      wait_batch_done();
    end
    for (int b = batch_count - 1; b <= batch_count; b++) begin
      load_batch(b, 0);
      plan_hairpins(b - 1, 1200);
      gap_percent = 0;
      withdraw_percent = 0;
      traffic_on = 1'b1;
      wait_edges(delay[b - batch_count + 1]);
      commit();
      wait_batch_done();
      wait_edges(200);
      stop_traffic();
      pass_all_keys(10);
    end
  endtask

  task automatic run_reset_core();
    real offsets [5];
    string outcome;
    realtime access_start;
    realtime pulse_start;
    logic [31:0] rdata;
    logic error;
    load_batch(1, 0);
    commit();
    wait_batch_done();

    // rst_n in mid-traffic
    plan_all_keys(20);
    gap_percent = 20;
    withdraw_percent = 10;
    traffic_on = 1'b1;
    wait_edges(300);
    #0.37;
    core_reset_assert();
    #30.0;
    core_reset_release();
    wait_core_released();
    check_key_at_release();
    status_at_bridge_edge(1'b1);
    status_after_core_reset();
    wait_edges(200);
    stop_traffic();
    pass_all_keys(0);

    // reload and continue
    load_batch(1, 0);
    commit();
    wait_batch_done();
    pass_all_keys(20);

    // rst_n in mid-batch
    plan_all_keys(20);
    traffic_on = 1'b1;
    wait_edges(50);
    commit();
    wait_hold(30);
    #0.61;
    core_reset_assert();
    #25.0;
    core_reset_release();
    wait_core_released();
    check_key_at_release();
    status_at_bridge_edge(1'b0);
    wait_edges(600);
    stop_traffic();
    apb_read_ok(ADDR_STATUS, rdata);
    check_status(rdata, "600 cycles after rst_n");
    pass_all_keys(0);

    // reload and continue
    load_batch(1, 0);
    commit();
    wait_batch_done();
    pass_all_keys(20);

    // short pulses from the setup phase to late in the access of a commit
    // the commit may end refused or accepted, but in neither case may a batch follow the reset
    offsets = '{6.1, 14.3, 33.9, 47.3, 58.7};
    foreach (offsets[attempt]) begin
      plan_all_keys(20);
      traffic_on = 1'b1;
      wait_edges(40);
      commit_open = 1'b1;
      fork
        begin
          apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, error);
          outcome = error ? "refused" : "accepted";
          $display("commit set up at %0.1f ns, rst_n low from %0.1f ns, ended %s at %0.1f ns", access_start,
                   pulse_start, outcome, $realtime);
        end
        begin
          @(negedge pclk);
          access_start = $realtime;
          #(offsets[attempt]);
          pulse_start = $realtime;
          core_reset_assert();
          #4.0;
          core_reset_release();
          plan_changed_keys(0, 600);
        end
      join
      commit_open = 1'b0;
      wait_core_released();
      status_after_core_reset();
      wait_edges(600);
      apb_read_ok(ADDR_STATUS, rdata);
      check_status(rdata, "600 cycles after rst_n");
      stop_traffic();
    end
    pass_all_keys(20);
    load_batch(1, 0);
    commit();
    wait_batch_done();
    pass_all_keys(20);
  endtask

  // with the synchronizers bypassed, rst_n low across a single edge of each clock is a reset of one cycle
  task automatic run_test_mode();
    run_batches_in_turn();

    // one-edge rst_n in mid-traffic
    plan_all_keys(20);
    gap_percent = 20;
    withdraw_percent = 10;
    traffic_on = 1'b1;
    wait_edges(300);
    @(negedge pclk);
    #4.9;
    core_reset_assert();
    @(posedge clk);
    #0.1;
    core_reset_release();
    wait_core_released();
    status_at_bridge_edge(1'b1);
    wait_edges(200);
    stop_traffic();
    pass_all_keys(0);

    // one-edge rst_n with no traffic
    @(negedge pclk);
    #4.9;
    core_reset_assert();
    @(posedge clk);
    #0.1;
    core_reset_release();
    wait_core_released();
    status_at_bridge_edge(1'b0);

    // reload and continue
    load_batch(1, 0);
    commit();
    wait_batch_done();
    pass_all_keys(20);

    run_presetn_cases();
  endtask

  // The case's results after its third batch take the rst_n before it into account, so after the
  // reset and a pass on the reset table the generation goes on from the second batch.
  task automatic run_reset_reload();
    if (batch_count != 3)
      fail($sformatf("case %s has %0d batches, the run needs 3", case_name, batch_count));
    for (int b = 1; b <= 2; b++) begin
      load_batch(b, 0);
      commit();
      wait_batch_done();
      pass_all_keys(10);
    end

    #0.41;
    core_reset_assert();
    #20.0;
    core_reset_release();
    wait_core_released();
    status_at_bridge_edge(1'b1);
    status_after_core_reset();
    pass_all_keys(10);

    for (int s = 0; s < SLICES; s++)
      generation[s] = 2;
    load_batch(3, 0);
    commit();
    wait_batch_done();
    pass_all_keys(10);
  endtask

  // release just after a falling pclk edge, away from the rising edge that samples presetn
  task automatic presetn_release();
    @(negedge pclk);
    #1.7;
    presetn = 1'b1;
    presetn_rise_edge = pclk_cycle;
  endtask

  task automatic presetn_pulse(input real width);
    presetn = 1'b0;
    staged_word_known = '{default: 1'b0};
    #(width);
    presetn_release();
  endtask

  // an ID read set up while presetn is low is answered only once the slave has left reset
  task automatic read_id_across_presetn(input real width);
    longint edge_after;
    presetn = 1'b0;
    staged_word_known = '{default: 1'b0};
    #(width);
    @(negedge pclk);
    apb_claimed = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    apb_pwdata = '0;
    @(negedge pclk);
    apb_penable = 1'b1;
    presetn_release();
    do begin
      @(pclk_cycle);
      #0.1;
      edge_after = pclk_cycle - presetn_rise_edge;
      if (apb_pready === 1'b1 && edge_after <= apb_release_edges)
        fail($sformatf("apb read set up in presetn answered at pclk edge %0d after presetn rose", edge_after));
    end while (apb_pready !== 1'b1 && edge_after < 40);
    if (apb_pready !== 1'b1)
      fail("apb read set up in presetn not answered 40 pclk edges after presetn rose");
    else
      $display("apb read set up in presetn answered at pclk edge %0d after presetn rose", edge_after);
    if (apb_pready === 1'b1 && (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0))
      fail($sformatf("apb read set up in presetn gave %08h with pslverr %0b", apb_prdata, apb_pslverr));
    apb_claimed = 1'b0;
  endtask

  // a pclk register read set up in the first pclk cycle out of reset takes no wait state
  task automatic read_id_first_cycle();
    logic [31:0] rdata;
    logic error;
    while (pclk_cycle < presetn_rise_edge + apb_release_edges)
      @(posedge pclk);
    apb_access(1'b0, ADDR_ID, 32'h0, rdata, error);
    if (pclk_cycle - apb_waits != presetn_rise_edge + apb_release_edges + 2)
      fail($sformatf("bench: ID read set up at pclk edge %0d after presetn rose",
                     pclk_cycle - apb_waits - 1 - presetn_rise_edge));
    if (error || rdata != ID_VALUE || apb_waits != 0)
      fail($sformatf("ID read in the first cycle after presetn: %08h, pslverr %0b, %0d wait states", rdata, error,
                     apb_waits));
  endtask

  task automatic check_apb_after_presetn(input int batches);
    logic [31:0] status;
    apb_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE);
    apb_expect(ADDR_STAGE_INDEX, 32'hffff_ffff, 32'h0);
    apb_expect(ADDR_BATCH_LEN, 32'hffff_ffff, 32'h0);
    for (int i = 0; i < 4; i++)
      apb_expect(ADDR_STAGE_DATA0 + 12'(4 * i), 32'hffff_ffff, 32'h0);
    apb_read_ok(ADDR_STATUS, status);
    if ((status & ~32'h0000_ff03) != 32'h0)
      fail($sformatf("STATUS %08h after presetn: unnamed bits set", status));
    if (status[15:8] != 8'(batches) && !status[0])
      fail($sformatf("STATUS %08h after presetn, expected %0d batches", status, batches));
  endtask

  task automatic run_reset_apb();
    load_batch(1, 0);
    commit();
    wait_batch_done();

    // presetn in mid-traffic
    plan_all_keys(40);
    gap_percent = 15;
    withdraw_percent = 10;
    traffic_on = 1'b1;
    wait_edges(150);
    #0.43;
    read_id_across_presetn(35.3);
    check_apb_after_presetn(1);
    wait_batch_done();

    // presetn in mid-batch
    load_batch(2, 0);
    commit();
    wait_hold(20);
    #0.29;
    presetn_pulse(27.1);
    read_id_first_cycle();
    check_apb_after_presetn(2);
    wait_batch_done();
    if (swaps[0] != 2)
      fail("the batch interrupted by presetn did not swap");
    wait_edges(200);
    stop_traffic();
    pass_all_keys(10);

    // presetn while a staging write crosses the bridge
    if (batch_count >= 3) begin
      load_batch(3, 0);
      fork
        begin
          logic [31:0] rdata;
          logic error;
          apb_access(1'b1, ADDR_STAGE_DATA3, 32'h0, rdata, error);
        end
        begin
          @(posedge pclk);
          #13.1;
          presetn_pulse(12.0);
        end
      join
      apb_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE);
      load_batch(3, 0);
      commit();
      wait_batch_done();
      pass_all_keys(10);
    end

    run_presetn_cases();
  endtask

  // One access driven by hand around a presetn pulse, optionally with a bridged STATUS read
  // in flight that the master drops when presetn falls. P0 is the first rising pclk edge after
  // the fall.
  //   A: presetn rises between P0 and P1, the access is set up at P1
  //   B: presetn is low for 2 ns between P0 and P1, the access is set up at P1
  //   C: the access is set up at P0, while presetn stays low for three more periods
  // No pready may come before the slave has left reset. The access is then taken as a new setup
  // phase and completes at the second edge after the release, with its own data.
  task automatic access_across_presetn(input string pulse, input bit write, input logic [11:0] address,
                                       input logic [31:0] data, input bit interrupt, input int lead);
    string what;
    bit released;
    int edges;
    longint done_edge;
    what = $sformatf("case %s read of %03h", pulse, address);
    if (write)
      what = $sformatf("case %s write of %03h", pulse, address);
    if (interrupt)
      what = {what, " after an interrupted STATUS read"};
    if (test_mode)
      what = {what, " in test_mode"};
    if (interrupt) begin
      @(negedge pclk);
      apb_claimed = 1'b1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = ADDR_STATUS;
      @(negedge pclk);
      apb_penable = 1'b1;
      repeat (lead) @(negedge pclk);
    end
    @(negedge pclk);
    #1.0;
    presetn = 1'b0;
    apb_claimed = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    staged_word_known = '{default: 1'b0};
    released = 1'b0;
    case (pulse)
      "A": begin
        presetn_release();
        released = 1'b1;
      end
      "B": begin
        presetn = 1'b1;
        @(posedge pclk);
        #2.0;
        presetn = 1'b0;
        #2.0;
        presetn = 1'b1;
        presetn_rise_edge = pclk_cycle;
        released = 1'b1;
      end
      default: ;
    endcase

    // setup phase at the next rising edge
    #0.5;
    apb_claimed = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;

    // pready seen 0.1 ns before each later edge
    edges = 0;
    done_edge = 0;
    while (done_edge == 0 && edges < 40) begin
      @(pclk_cycle);
      #0.1;
      edges++;
      if (apb_pready === 1'b1) begin
        done_edge = pclk_cycle;
        if (!released)
          fail($sformatf("%s: pready while presetn is low", what));
        else if (done_edge - presetn_rise_edge != apb_release_edges + 2)
          fail($sformatf("%s: completed at pclk edge %0d after presetn rose, expected %0d", what,
                         done_edge - presetn_rise_edge, apb_release_edges + 2));
        if (apb_pslverr !== 1'b0 || (!write && apb_prdata !== data))
          fail($sformatf("%s: gave %08h with pslverr %b", what, apb_prdata, apb_pslverr));
      end else if (pulse == "C" && edges == 3) begin
        presetn_release();
        released = 1'b1;
      end
    end
    if (done_edge == 0)
      fail($sformatf("%s: no pready 40 pclk edges after setup", what));
    apb_claimed = 1'b0;
    if (!released)
      presetn_release();
    @(negedge pclk);
    if (write)
      apb_expect(address, 32'hffff_ffff, data);
  endtask

  // each case with a write and a read
  task automatic run_presetn_cases();
    access_across_presetn("A", 1'b1, ADDR_BATCH_LEN, 32'h55, 1'b0, 0);
    access_across_presetn("A", 1'b0, ADDR_ID, ID_VALUE, 1'b1, 3);
    if (!test_mode) begin
      access_across_presetn("B", 1'b1, ADDR_STAGE_INDEX, 32'h55, 1'b0, 0);
      access_across_presetn("B", 1'b0, ADDR_ID, ID_VALUE, 1'b1, 3);
      access_across_presetn("C", 1'b1, ADDR_BATCH_LEN, 32'h2a, 1'b0, 0);
      access_across_presetn("C", 1'b0, ADDR_ID, ID_VALUE, 1'b0, 0);
    end
  endtask

  task automatic run_apb_rules();
    logic [31:0] rdata;
    logic [11:0] unmapped [6];
    realtime refused_time;

    // identity, reset values and read-back, with unnamed bits written as ones
    check_apb_after_presetn(0);
    apb_write_ok(ADDR_STAGE_INDEX, 32'hffff_ffa5);
    apb_expect(ADDR_STAGE_INDEX, 32'hffff_ffff, 32'ha5);
    apb_write_ok(ADDR_BATCH_LEN, 32'hffff_ffc3);
    apb_expect(ADDR_BATCH_LEN, 32'hffff_ffff, 32'h1c3);
    for (int i = 0; i < 4; i++) begin
      apb_write_ok(ADDR_STAGE_DATA0 + 12'(4 * i), 32'h1234_5670 + 32'(i));
      apb_expect(ADDR_STAGE_DATA0 + 12'(4 * i), 32'hffff_ffff, 32'h1234_5670 + 32'(i));
    end
    staged_word_known = '{default: 1'b0};
    apb_expect(ADDR_STAGE_INDEX, 32'hffff_ffff, 32'ha6);
    apb_write_ok(ADDR_STAGE_INDEX, 32'h0000_00ff);
    apb_write_ok(ADDR_STAGE_DATA3, 32'h0000_0900);
    apb_expect(ADDR_STAGE_INDEX, 32'hffff_ffff, 32'h00);
    apb_expect(ADDR_STATUS, 32'hffff_ffff, 32'h0);

    // unmapped, read-only and write-only
    unmapped = '{12'h00c, 12'h028, 12'h0fc, 12'h118, 12'h180, 12'hffc};
    foreach (unmapped[i]) begin
      apb_read_refused(unmapped[i], "unmapped", 1'b1);
      apb_write_refused(unmapped[i], 32'hffff_ffff, "unmapped");
    end
    apb_write_refused(ADDR_ID, 32'h0, "ID");
    apb_write_refused(ADDR_STATUS, 32'hffff_ffff, "STATUS");
    apb_write_refused(ADDR_COUNT + 12'h4, 32'h1, "COUNT");
    apb_read_refused(ADDR_CTRL, "CTRL", 1'b1);
    apb_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'hffff_ffff, 32'h0);

    // commits with a bad length
    apb_write_ok(ADDR_BATCH_LEN, 32'h0);
    apb_write_refused(ADDR_CTRL, 32'h1, "commit with BATCH_LEN 0");
    apb_write_ok(ADDR_BATCH_LEN, 32'd257);
    apb_expect(ADDR_BATCH_LEN, 32'hffff_ffff, 32'd257);
    apb_write_refused(ADDR_CTRL, 32'h1, "commit with BATCH_LEN 257");
    wait_edges(300);
    apb_expect(ADDR_STATUS, 32'hffff_ffff, 32'h0);

    // accesses during a batch
    // the batch is padded to 256 entries, so that it is still held when both refused accesses end
    load_batch(1, 256);
    commit();
    apb_write_refused(ADDR_STAGE_DATA3, 32'h0, "staging write during a batch");
    apb_write_refused(ADDR_CTRL, 32'h1, "commit while busy");
    if (!commit_pending[0])
      fail("bench: the batch left its hold before the refused accesses ended");
    apb_expect(ADDR_STATUS, 32'hffff_ffff, 32'h1);
    apb_expect(ADDR_STAGE_INDEX, 32'hffff_ffff, 32'h00);
    wait_batch_done();
    wait_edges(500);
    apb_read_ok(ADDR_STATUS, rdata);
    check_status(rdata, "500 cycles after the swap");
    pass_all_keys(20);

    // counters and snapshot
    check_counters();
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 32; k++)
        plan[s].push_back(k);
    traffic_on = 1'b1;
    wait_drained();
    apb_read_ok(ADDR_COUNT, rdata);
    if (rdata != 32'(event_count[0][0] - 32))
      fail($sformatf("COUNT[0][0] changed to %0d without a snapshot", rdata));
    check_counters();

    // accesses while rst_n is asserted
    #0.52;
    core_reset_assert();
    wait_edges(12);
    refused_time = $realtime;
    apb_read_refused(ADDR_STATUS, "STATUS in reset", 1'b0);
    apb_write_refused(ADDR_CTRL, 32'h1, "commit in reset");
    apb_read_refused(ADDR_COUNT, "COUNT in reset", 1'b0);
    if ($realtime - refused_time > 300.0)
      fail("refused accesses in reset took more than 300 ns");
    apb_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE);
    apb_write_ok(ADDR_STAGE_INDEX, 32'h0000_0003);
    apb_expect(ADDR_STAGE_INDEX, 32'hffff_ffff, 32'h03);
    core_reset_release();
    wait_core_released();
    status_at_bridge_edge(1'b0);
    check_counters();
    pass_all_keys(0);
    check_counters();
  endtask

  // watchdog
  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "full_table": limit_us = 600.0;
      "workload", "hairpin_commit", "reset_core": limit_us = 300.0;
      default: limit_us = 150.0;
    endcase
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
    $finish;
  end

  initial begin
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload", "hairpin_commit": case_name = "workload";
      "basic", "reset_core", "apb_rules", "test_mode": case_name = "basic";
      "full_table": case_name = "full_table";
      "three_batches", "reset_apb": case_name = "three_batches";
      "overlap": case_name = "overlap";
      "reset_reload": case_name = "reset_reload";
      default: begin
        fail($sformatf("unknown run %s", test_name));
        $finish;
      end
    endcase
    load_batches();
    for (int s = 0; s < SLICES; s++)
      load_keys(s);
    if ((test_name == "workload" || test_name == "hairpin_commit") && batch_count < 3)
      fail($sformatf("case %s needs at least three batches", case_name));
    if (errors > 0)
      $finish;

    // with the synchronizers bypassed, each release is two edges shorter
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      release_edge = TEST_RELEASE_EDGE;
      apb_release_edges = TEST_APB_RELEASE_EDGES;
      bridge_edge = TEST_BRIDGE_EDGE;
    end
    power_on_reset();

    case (test_name)
      "workload": run_workload();
      "basic": begin
        check_basic_rows();
        run_batches_in_turn();
      end
      "full_table", "three_batches", "overlap": run_batches_in_turn();
      "test_mode": run_test_mode();
      "hairpin_commit": run_hairpin_commit();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "apb_rules": run_apb_rules();
      "reset_reload": run_reset_reload();
      default: ;
    endcase

    wait_edges(60);
    for (int s = 0; s < SLICES; s++)
      $display("slice %0d: %0d keys accepted, %0d results checked, %0d keys offered around a swap", s,
               accepted_total[s], results_total[s], boundary_keys[s]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
