// kamenz_sched testbench
`timescale 1ns/1ps

module kamenz_sched_tb #(
  parameter int WAYS = 4
);

  localparam int TAGS = 1024;
  localparam int MAX_ERRORS = 8;
  localparam int LATENCY_BOUND = 7;

  // Clocks and resets
  real period_ns;
  real ring_phase_ns;
  bit  clk;
  bit  ring_clk;
  bit  rst_n;
  bit  ring_rst_n;

  // Home-agent lanes and completion channel
  bit  [1:0]   lane_valid;
  wire [1:0]   lane_ready;
  bit  [95:0]  lane_data [2];
  wire         cpl_valid;
  bit          cpl_ready;
  wire [529:0] cpl_data;

  // Link layers
  wire [3:0]   ll_req_valid;
  wire [56:0]  ll_req_data [4];
  bit  [3:0]   ll_crd_req;
  bit  [3:0]   ll_crd_rwd;
  bit  [3:0]   ll_rsp_valid;
  bit  [276:0] ll_rsp_data [4];

  // Ring
  bit          ring_in_valid;
  bit  [45:0]  ring_in_data;
  wire         ring_out_valid;
  wire [45:0]  ring_out_data;
  wire [9:0]   scan_out;

  // Inputs as the block sees them
  // Copy every input 100 ps after its clock edge, because a flop behind a clock gate in the block would
  // otherwise sample a value that the bench drives at that same edge.
  bit  [1:0]   pin_lane_valid;
  bit  [95:0]  pin_lane_data [2];
  bit          pin_cpl_ready;
  bit  [3:0]   pin_crd_req;
  bit  [3:0]   pin_crd_rwd;
  bit  [3:0]   pin_rsp_valid;
  bit  [276:0] pin_rsp_data [4];
  bit          pin_ring_valid;
  bit  [45:0]  pin_ring_data;

  always @(posedge clk) begin
    #0.1;
    pin_lane_valid = lane_valid;
    pin_lane_data = lane_data;
    pin_cpl_ready = cpl_ready;
    pin_crd_req = ll_crd_req;
    pin_crd_rwd = ll_crd_rwd;
    pin_rsp_valid = ll_rsp_valid;
    pin_rsp_data = ll_rsp_data;
  end

  always @(posedge ring_clk) begin
    #0.1;
    pin_ring_valid = ring_in_valid;
    pin_ring_data = ring_in_data;
  end

  kamenz_sched dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out),
    .ha_req0_valid  (pin_lane_valid[0]),
    .ha_req0_ready  (lane_ready[0]),
    .ha_req0_data   (pin_lane_data[0]),
    .ha_req1_valid  (pin_lane_valid[1]),
    .ha_req1_ready  (lane_ready[1]),
    .ha_req1_data   (pin_lane_data[1]),
    .ha_cpl_valid   (cpl_valid),
    .ha_cpl_ready   (pin_cpl_ready),
    .ha_cpl_data    (cpl_data),
    .ll0_req_valid  (ll_req_valid[0]),
    .ll0_req_data   (ll_req_data[0]),
    .ll0_crd_req    (pin_crd_req[0]),
    .ll0_crd_rwd    (pin_crd_rwd[0]),
    .ll0_rsp_valid  (pin_rsp_valid[0]),
    .ll0_rsp_data   (pin_rsp_data[0]),
    .ll1_req_valid  (ll_req_valid[1]),
    .ll1_req_data   (ll_req_data[1]),
    .ll1_crd_req    (pin_crd_req[1]),
    .ll1_crd_rwd    (pin_crd_rwd[1]),
    .ll1_rsp_valid  (pin_rsp_valid[1]),
    .ll1_rsp_data   (pin_rsp_data[1]),
    .ll2_req_valid  (ll_req_valid[2]),
    .ll2_req_data   (ll_req_data[2]),
    .ll2_crd_req    (pin_crd_req[2]),
    .ll2_crd_rwd    (pin_crd_rwd[2]),
    .ll2_rsp_valid  (pin_rsp_valid[2]),
    .ll2_rsp_data   (pin_rsp_data[2]),
    .ll3_req_valid  (ll_req_valid[3]),
    .ll3_req_data   (ll_req_data[3]),
    .ll3_crd_req    (pin_crd_req[3]),
    .ll3_crd_rwd    (pin_crd_rwd[3]),
    .ll3_rsp_valid  (pin_rsp_valid[3]),
    .ll3_rsp_data   (pin_rsp_data[3]),
    .ring_in_valid  (pin_ring_valid),
    .ring_in_data   (pin_ring_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Run control
  string test_name;
  string cases_dir;
  int    seed;
  int    cycle;
  int    errors;
  int    cycle_limit;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Request records, indexed by host tag
  typedef struct {
    bit        active;
    bit        taken;
    bit [45:0] addr;
    bit        write;
    bit        probe;
    bit        relaxed;
    int        accept_edge;
    int        age;
    bit [1:0]  candidates;
    bit [1:0]  exp_port0;
    bit [2:0]  exp_way0;
    bit        exp_error0;
    bit [1:0]  exp_port1;
    bit [2:0]  exp_way1;
    bit        exp_error1;
    bit [1:0]  matched;
    bit        issued;
    int        issue_edge;
    bit [1:0]  port;
    bit [2:0]  way;
    bit [2:0]  hash;
    int        version;
    bit        beat0_seen;
    bit        done;
    int        done_edge;
    bit [511:0] line;
    bit        poison;
    int        device_ready;
    int        pick_from;
    bit        refill_late;
    bit        late;
  } request_t;

  request_t req [TAGS];
  int free_tags [$];

  typedef struct {
    bit [45:0] addr;
    bit        write;
    bit        probe;
    bit        force_order;
    bit [1:0]  candidates;
  } pending_t;

  pending_t ha_queue [$];
  pending_t lane1_item;
  bit  lane1_alone;
  int  tag_group;
  int  tag_wanted;
  bit  ha_pause;
  bit  ha_single_lane;
  bit  ha_free_lanes;
  int  ha_max_active;
  int  active_count;
  bit [1:0] lane_busy;
  int  lane_tag [2];

  // Device state by line
  int line_version [bit [45:0]];
  int line_accepted [bit [45:0]];

  // Interleave maps: 0 core, 1 alternative, 2 working copy
  bit [31:0] map_regs [3][64];
  bit        map_manual;

  // Port configuration: working and core copies
  bit [31:0] port_work [4][64];
  bit [31:0] port_core [4][64];
  bit [4:0]  node_committed;
  bit [3:0]  pool_loaded;

  // Credit model
  int  credit_init_req [4];
  int  credit_init_rwd [4];
  int  avail_req [4];
  int  avail_rwd [4];
  bit  [3:0] crd_req_hist1, crd_req_hist2;
  bit  [3:0] crd_rwd_hist1, crd_rwd_hist2;
  bit  [3:0] over_return_req_seen, over_return_rwd_seen;
  int  crd_req_due [4][$];
  int  crd_rwd_due [4][$];
  bit  [3:0] crd_hold;
  bit  [3:0] req_credit_hold;
  int  crd_delay_min, crd_delay_max;
  bit  [3:0] crd_pulse_req, crd_pulse_rwd;
  int  crd_pulse_edge [4];

  // Limit model
  int  outstanding [4][WAYS];
  int  limit_now [4][WAYS];
  int  limit_prev [4][WAYS];
  int  limit_max [4][WAYS];
  int  limit_min [4][WAYS];
  bit  [3:0] throttle_on;
  bit  [3:0] commit_window;
  int  window_max [4][WAYS];
  bit  cpl_last [4][WAYS];
  int  peak_outstanding [4][WAYS];

  // Device responses
  int  dev_queue [4][$];
  int  beat1_tag [4];
  int  rsp_next [4];
  int  rsp_gap_max;
  int  dev_latency_min, dev_latency_max;
  int  write_latency_min, write_latency_max;
  bit  [3:0] parity_lock;
  bit  step_lock;
  bit  step_drift;
  int  step_skip_percent;
  int  step_all_four;
  int  flood_edge [4][$];
  int  flood_tag [4][$];
  bit  flood_used [TAGS];
  int  devload_mode [4];
  int  poison_percent;
  bit  spurious_pending;
  int  spurious_port;
  int  spurious_way;
  int  spurious_tag;
  bit  spurious_allowed;

  // Completion channel
  int  cpl_ready_mode;
  int  stall_from, stall_to;
  bit  cpl_ready_last;
  int  lines_out;
  int  completions_out;

  // Reset tracking
  bit  [4:0] commit_sent;
  wire ready_allowed = commit_sent == 5'h1f;
  bit  ignore_outputs;
  bit  quiet_outputs;
  bit  link_reset;

  // Figures and statistics
  int  max_req_latency;
  int  max_line_latency;
  int  probe_requests;
  int  probe_lines;
  int  issue_count [4];
  int  first_issue_edge [4];
  int  last_issue_edge [4];
  int  rsp_count [4];
  int  last_read_issue_edge [4];
  int  enqueued_reads [4][WAYS];
  int  enqueued_writes [4][WAYS];
  bit  map_switch_seen;
  bit  trial_mode;
  bit  [1:0] trial_agreed;
  int  newest_old_age;
  int  oldest_new_age;
  int  ready_low_cycles;

  // Queue and hash-bucket model of each port, in age order
  // Size the way dimension of these queue arrays to 8 whatever WAYS is. With a size that is not a power of
  // two, Verilator 5.046 runs push_back on an empty copy of the element and so drops the queue's contents.
  int  queue_tags [4][8][2][$];
  int  bucket_writes [4][8][8][$];
  int  bucket_done_edge [4][WAYS][8];
  int  bucket_issue_age [4][WAYS][8];
  int  entry_last [4];
  int  way_done_edge [4][WAYS];
  int  limit_old [4][WAYS];
  bit  [3:0] limit_window;
  bit  check_pick;
  int  completion_bound;

  // Line hash and beat data
  function automatic bit [2:0] line_hash(bit [39:0] address);
    bit [2:0] hash = 0;
    for (int k = 0; k < 40; k++)
      hash[k % 3] ^= address[k];
    return hash;
  endfunction

  function automatic bit [255:0] beat_data(bit [45:0] address, int version, bit beat);
    bit [255:0] data;
    bit [31:0]  word;
    for (int i = 0; i < 8; i++) begin
      word = address[31:0] * 32'h9e3779b1;
      word = word ^ {18'd0, address[45:32]} * 32'h7feb352d;
      word = word ^ (version * 32'h85ebca6b);
      word = word ^ ((2 * i + int'(beat) + 1) * 32'hc2b2ae35);
      data[32 * i +: 32] = word;
    end
    return data;
  endfunction

  // Interleave decode
  function automatic bit [4:0] map_target(int m, int r, int index);
    bit [31:0] word;
    int        slot;
    if (index < 6) begin
      word = map_regs[m][8 * r + 3];
      slot = index;
    end else if (index < 12) begin
      word = map_regs[m][8 * r + 4];
      slot = index - 6;
    end else begin
      word = map_regs[m][8 * r + 5];
      slot = index - 12;
    end
    return word[5 * slot +: 5];
  endfunction

  function automatic void decode(int m, bit [45:0] address, output bit error, output bit [1:0] port, output bit [2:0] way);
    bit [31:0]       control;
    bit [17:0]       field;
    int              granularity;
    int              code;
    int              index;
    int              k;
    longint unsigned granule;
    bit [4:0]        target;
    error = 1;
    port = 0;
    way = 0;
    field = address[39:22];
    for (int r = 0; r < 8; r++) begin
      control = map_regs[m][8 * r];
      if (!control[0] || address[45:40] != 0)
        continue;
      if (field < map_regs[m][8 * r + 1][17:0] || field > map_regs[m][8 * r + 2][17:0])
        continue;
      granularity = int'(control[6:4]);
      if (granularity > 6)
        granularity = 6;
      granule = longint'(address) >> (2 + granularity);
      code = int'(control[3:1]);
      if (code <= 4) begin
        index = int'(granule % (64'd1 << code));
      end else begin
        k = code - 5;
        index = 3 * int'(granule % (64'd1 << k)) + int'(granule % 3);
      end
      target = map_target(m, r, index);
      port = target[4:3];
      way = target[2:0];
      error = (way >= WAYS);
      return;
    end
  endfunction

  // Default map: range 0 spreads granules of four lines over all sixteen targets
  function automatic void build_map(int m, int variant);
    for (int i = 0; i < 64; i++)
      map_regs[m][i] = 0;
    map_regs[m][0] = {25'd0, 3'd0, 3'd4, 1'b1};
    map_regs[m][1] = 0;
    map_regs[m][2] = 32'h0000f;
    for (int i = 0; i < 16; i++) begin
      bit [1:0] port;
      bit [2:0] way;
      port = 2'(i % 4);
      way = 3'(i / 4);
      if (variant == 1) begin
        port = 2'((i + 1) % 4);
        way = 3'((i / 4 + 1) % 4);
      end
      if (variant == 2) begin
        port = 2'((i / 2) % 4);
        way = 3'((i + 2) % 4);
      end
      if (i < 6)
        map_regs[m][3][5 * i +: 5] = {port, way};
      else if (i < 12)
        map_regs[m][4][5 * (i - 6) +: 5] = {port, way};
      else
        map_regs[m][5][5 * (i - 12) +: 5] = {port, way};
    end
    if (variant == 2)
      map_regs[m][0] = {25'd0, 3'd1, 3'd3, 1'b1};
    // Range 1 names way 5, so every hit is a decode error
    map_regs[m][8] = {25'd0, 3'd0, 3'd0, 1'b1};
    map_regs[m][9] = 32'h00020;
    map_regs[m][10] = 32'h00020;
    map_regs[m][11] = {27'd0, 2'd1, 3'd5};
    if (variant == 2) begin
      map_regs[m][9] = 32'h00010;
      map_regs[m][10] = 32'h00030;
      map_regs[m][11] = {27'd0, 2'd3, 3'd1};
    end

    // Ways 4 and up of every port in range 2, at window 0x40
    if (WAYS > 4) begin
      map_regs[m][16] = {25'd0, 3'd0, WAYS > 5 ? 3'd3 : 3'd2, 1'b1};
      map_regs[m][17] = 32'h00040;
      map_regs[m][18] = 32'h00040;
      for (int i = 0; i < 4 * (WAYS - 4); i++)
        map_regs[m][19 + i / 6][5 * (i % 6) +: 5] = {2'(i % 4), 3'(4 + i / 4)};
    end
  endfunction

  // Address that the default map sends to a port and way
  function automatic bit [45:0] address_for(int port, int way, int index);
    bit [45:0] address;
    if (way >= 4)
      return (46'h40 << 22) | 46'((longint'(index / 4) * 4 * (WAYS - 4) + (way - 4) * 4 + port) << 2) | 46'(index % 4);
    address = 46'((longint'(index / 4) * 16 + way * 4 + port) << 2) | 46'(index % 4);
    return address;
  endfunction

  function automatic bit [45:0] address_with_hash(int port, int way, int hash, int index);
    int found = 0;
    for (int i = 0; i < 100000; i++) begin
      bit [45:0] address = address_for(port, way, i);
      if (line_hash(address[39:0]) == 3'(hash)) begin
        if (found == index)
          return address;
        found++;
      end
    end
    return 0;
  endfunction

  // Home agent
  task automatic send(bit [45:0] address, bit write, bit probe = 0, bit force_order = 0, bit [1:0] candidates = 2'b01);
    pending_t item;
    item.addr = address;
    item.write = write;
    item.probe = probe;
    item.force_order = force_order;
    item.candidates = candidates;
    ha_queue.push_back(item);
  endtask

  function automatic bit read_active_to(bit [45:0] address);
    for (int t = 0; t < TAGS; t++)
      if (req[t].active && !req[t].write && req[t].addr == address)
        return 1;
    return 0;
  endfunction

  // Find a free tag of the chosen tag group (tag[1:0]), or of any group when tag_group is negative.
  // A wanted tag overrides the group.
  function automatic int free_tag_index();
    if (tag_wanted >= 0) begin
      foreach (free_tags[i])
        if (free_tags[i] == tag_wanted)
          return i;
      return -1;
    end
    foreach (free_tags[i])
      if (tag_group < 0 || free_tags[i] % 4 == tag_group)
        return i;
    return -1;
  endfunction

  function automatic bit can_load(pending_t item);
    if (free_tag_index() < 0 || active_count >= ha_max_active)
      return 0;
    if (item.write && !item.force_order && read_active_to(item.addr))
      return 0;
    return 1;
  endfunction

  function automatic bit conflict(pending_t first, pending_t second);
    return first.addr == second.addr && (first.write || second.write);
  endfunction

  task automatic load_lane(int lane, pending_t item);
    int index = free_tag_index();
    int t = free_tags[index];
    free_tags.delete(index);
    req[t] = '{default: 0};
    req[t].active = 1;
    req[t].addr = item.addr;
    req[t].hash = line_hash(item.addr[39:0]);
    req[t].write = item.write;
    req[t].probe = item.probe;
    req[t].candidates = item.candidates;
    active_count++;
    lane_busy[lane] = 1;
    lane_tag[lane] = t;
    lane_valid[lane] <= 1;
    lane_data[lane] <= {39'h0, item.write, 10'(t), item.addr};
  endtask

  function automatic void accept(int lane);
    int t = lane_tag[lane];
    bit error;
    bit [1:0] port;
    bit [2:0] way;
    req[t].taken = 1;
    req[t].accept_edge = cycle;
    req[t].age = cycle * 2 + lane;
    decode(0, req[t].addr, error, port, way);
    req[t].exp_error0 = error;
    req[t].exp_port0 = port;
    req[t].exp_way0 = way;
    decode(1, req[t].addr, error, port, way);
    req[t].exp_error1 = error;
    req[t].exp_port1 = port;
    req[t].exp_way1 = way;
    if (req[t].candidates == 2'b01 && !req[t].exp_error0)
      enter_queue(t);
    if (!line_accepted.exists(req[t].addr))
      line_accepted[req[t].addr] = 0;
    req[t].version = line_accepted[req[t].addr];
    if (req[t].write) begin
      line_accepted[req[t].addr]++;
      for (int o = 0; o < TAGS; o++)
        if (req[o].active && req[o].taken && !req[o].write && req[o].addr == req[t].addr && o != t)
          req[o].relaxed = 1;
    end
    lane_busy[lane] = 0;
  endfunction

  // Follow each queue of the first map, and the writes of each way and hash that have not completed
  function automatic void enter_queue(int t);
    int p = int'(req[t].exp_port0);
    int w = int'(req[t].exp_way0);
    int kind = int'(req[t].write);
    // Each partition takes one request per cycle, so requests to one port reach their queues in turn
    req[t].pick_from = cycle + 7 > entry_last[p] + 1 ? cycle + 7 : entry_last[p] + 1;
    entry_last[p] = req[t].pick_from;
    queue_tags[p][w][kind].push_back(t);
    if (req[t].write) begin
      bucket_writes[p][w][req[t].hash].push_back(t);
      enqueued_writes[p][w]++;
    end else begin
      enqueued_reads[p][w]++;
    end
  endfunction

  function automatic void leave_queue(int t, int p, int w, int issue);
    int kind = int'(req[t].write);
    int other;
    int next;
    bit shared = 0;

    // The two queues of a way share one SRAM read port. When the other queue's head was due to be
    // read at this issue, either queue can offer its next entry a cycle late, but an entry only once,
    // because a queue left waiting gets the port first at the next edge.
    if (queue_tags[p][w][1 - kind].size() > 0) begin
      other = queue_tags[p][w][1 - kind][0];
      if (req[other].pick_from - 2 == issue) begin
        shared = 1;
        if (!req[other].refill_late) begin
          req[other].pick_from++;
          req[other].refill_late = 1;
        end
      end
    end
    foreach (queue_tags[p][w][kind][i])
      if (queue_tags[p][w][kind][i] == t) begin
        queue_tags[p][w][kind].delete(i);

        // Allow a cycle for the refill, since the next entry may still be in the SRAM
        if (i == 0 && queue_tags[p][w][kind].size() > 0) begin
          next = queue_tags[p][w][kind][0];
          if (req[next].pick_from <= issue + 1)
            req[next].pick_from = issue + 2;
          if (shared && !req[next].refill_late && req[next].pick_from <= issue + 2) begin
            req[next].pick_from = issue + 3;
            req[next].refill_late = 1;
          end
        end
        return;
      end
  endfunction

  function automatic void write_completed(int t, int p, int w);
    int h = int'(req[t].hash);
    bucket_done_edge[p][w][h] = cycle;
    foreach (bucket_writes[p][w][h][i])
      if (bucket_writes[p][w][h][i] == t) begin
        bucket_writes[p][w][h].delete(i);
        return;
      end
  endfunction

  function automatic void release_tag(int t);
    req[t].active = 0;
    active_count--;
    free_tags.push_back(t);
  endfunction

  // Reset of the bench's link layers and home-agent request state
  task automatic reset_agents();
    for (int t = 0; t < TAGS; t++)
      req[t].active = 0;
    free_tags.delete();
    for (int t = 0; t < TAGS; t++)
      if (!(spurious_allowed && t == spurious_tag))
        free_tags.push_back(t);
    active_count = 0;
    ha_queue.delete();
    lane_busy = 0;
    lane_valid <= 0;
    for (int p = 0; p < 4; p++) begin
      entry_last[p] = 0;
      dev_queue[p].delete();
      crd_req_due[p].delete();
      crd_rwd_due[p].delete();
      beat1_tag[p] = -1;
      rsp_next[p] = 0;
      for (int w = 0; w < WAYS; w++) begin
        outstanding[p][w] = 0;
        cpl_last[p][w] = 0;
        queue_tags[p][w][0].delete();
        queue_tags[p][w][1].delete();
        for (int h = 0; h < 8; h++) begin
          bucket_writes[p][w][h].delete();
          bucket_issue_age[p][w][h] = 0;
        end
      end
    end
    crd_req_hist1 = 0;
    crd_req_hist2 = 0;
    crd_rwd_hist1 = 0;
    crd_rwd_hist2 = 0;
    ll_rsp_valid <= 0;
    ll_crd_req <= 0;
    ll_crd_rwd <= 0;
    foreach (line_accepted[a])
      line_accepted[a] = line_version.exists(a) ? line_version[a] : 0;
    pool_loaded = 0;
  endtask

  // Core copies of one port node
  function automatic void apply_port_commit(int p, bit first_copy);
    for (int i = 0; i < 64; i++)
      port_core[p][i] = port_work[p][i];
    for (int w = 0; w < WAYS; w++) begin
      limit_max[p][w] = int'(port_core[p][w][5:0]);
      limit_min[p][w] = int'(port_core[p][w][13:8]);
      limit_now[p][w] = limit_max[p][w];
      limit_prev[p][w] = limit_max[p][w];
    end
    throttle_on[p] = port_core[p][8'h11][0];
    if (first_copy) begin
      credit_init_req[p] = int'(port_core[p][8'h10][7:0]);
      credit_init_rwd[p] = int'(port_core[p][8'h10][15:8]);
      avail_req[p] = credit_init_req[p];
      avail_rwd[p] = credit_init_rwd[p];
      pool_loaded[p] = 1;
    end
  endfunction

  // Ring driver
  bit [45:0] ring_replies [$];

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1)
      ring_replies.push_back(ring_out_data);

  function automatic bit [45:0] ring_message(int node, int op, int address, bit [31:0] data);
    return {1'b0, 2'(op), 3'(node), 8'(address), data};
  endfunction

  // Port registers follow the messages as they are sent, because the core may copy them before the reply is back
  function automatic void ring_model_send(bit [45:0] message);
    int node = int'(message[42:40]);
    int op = int'(message[44:43]);
    int address = int'(message[39:32]);
    if (node < 1 || node > 4)
      return;
    if (op == 1 && address < 64)
      port_work[node - 1][address] = message[31:0];
    if (op == 2) begin
      for (int w = 0; w < WAYS; w++) begin
        window_max[node - 1][w] = limit_max[node - 1][w];
        if (!throttle_on[node - 1] || limit_now[node - 1][w] > window_max[node - 1][w])
          window_max[node - 1][w] = limit_now[node - 1][w] > limit_max[node - 1][w] ? limit_now[node - 1][w] : limit_max[node - 1][w];
      end
      commit_window[node - 1] = 1;
      for (int w = 0; w < WAYS; w++)
        limit_old[node - 1][w] = limit_max[node - 1][w];
      limit_window[node - 1] = 1;
      apply_port_commit(node - 1, !pool_loaded[node - 1]);
    end
  endfunction

  function automatic void ring_model(bit [45:0] reply);
    int node = int'(reply[42:40]);
    int op = int'(reply[44:43]);
    int address = int'(reply[39:32]);
    if (op == 1) begin
      if (node == 0 && address < 64)
        map_regs[2][address] = reply[31:0];
      node_committed[node] = 0;
    end
    if (op == 2) begin
      node_committed[node] = 1;
      if (node == 0 && !map_manual)
        for (int i = 0; i < 64; i++)
          map_regs[0][i] = map_regs[2][i];
      if (node >= 1)
        commit_window[node - 1] = 0;
    end
  endfunction

  task automatic ring_run(input bit [45:0] messages [$], output bit [45:0] served [$]);
    bit [45:0] todo [$];
    bit [45:0] retry [$];
    bit [45:0] reply;
    bit [45:0] sent;
    int        waited;
    todo = messages;
    served.delete();
    for (int pass = 0; todo.size() > 0; pass++) begin
      if (pass > 200) begin
        fail("ring messages still refused after 200 passes");
        return;
      end
      retry.delete();
      ring_replies.delete();
      foreach (todo[i]) begin
        @(posedge ring_clk);
        ring_in_valid <= 1;
        ring_in_data <= todo[i];
        if (todo[i][44:43] == 2'd2 && todo[i][42:40] <= 3'd4)
          commit_sent[todo[i][42:40]] = 1;
        ring_model_send(todo[i]);
      end
      @(posedge ring_clk);
      ring_in_valid <= 0;
      waited = 0;
      while (ring_replies.size() < todo.size() && waited < 40) begin
        @(posedge ring_clk);
        waited++;
      end
      if (ring_replies.size() != todo.size()) begin
        fail($sformatf("ring returned %0d of %0d messages", ring_replies.size(), todo.size()));
        return;
      end
      foreach (todo[i]) begin
        sent = todo[i];
        reply = ring_replies[i];
        if (reply[44:32] != sent[44:32])
          fail($sformatf("ring message %h came back as %h", sent, reply));
        else if (sent[44:43] == 2'd3 || sent[42:40] > 3'd4) begin
          if (reply != sent)
            fail($sformatf("message %h for no node came back as %h", sent, reply));
        end else if (!reply[45]) begin
          if (sent[44:43] == 2'd0)
            fail($sformatf("ring read %h not served", sent));
          retry.push_back(sent);
        end else begin
          served.push_back(reply);
          ring_model(reply);
        end
      end
      todo = retry;
    end
  endtask

  // Serve every ring job from one process, so that ring_run has a single call site
  bit [45:0] ring_job [$];
  bit [45:0] ring_job_served [$];
  bit        ring_job_pending;

  initial
    forever begin
      wait (ring_job_pending);
      ring_run(ring_job, ring_job_served);
      ring_job_pending = 0;
    end

  task automatic ring_exchange(input bit [45:0] messages [$], output bit [45:0] served [$]);
    ring_job = messages;
    ring_job_pending = 1;
    wait (!ring_job_pending);
    served = ring_job_served;
  endtask

  task automatic ring_read(int node, int address, output bit [31:0] data);
    bit [45:0] messages [$];
    bit [45:0] served [$];
    messages.push_back(ring_message(node, 0, address, 32'h0));
    ring_exchange(messages, served);
    data = served.size() > 0 ? served[0][31:0] : 32'hx;
  endtask

  task automatic ring_write(int node, int address, bit [31:0] data);
    bit [45:0] messages [$];
    bit [45:0] served [$];
    messages.push_back(ring_message(node, 1, address, data));
    ring_exchange(messages, served);
  endtask

  task automatic ring_commit(int node);
    bit [45:0] messages [$];
    bit [45:0] served [$];
    messages.push_back(ring_message(node, 2, 0, 32'h0));
    ring_exchange(messages, served);
  endtask

  task automatic wait_commit_done(int node);
    bit [31:0] status;
    for (int i = 0; i < 50; i++) begin
      ring_read(node, node == 0 ? 8'h40 : 8'h20, status);
      if (!status[0] && status[1]) begin
        if (node >= 1)
          limit_window[node - 1] = 0;
        return;
      end
    end
    fail($sformatf("node %0d commit never completed", node));
  endtask

  // Configuration messages
  function automatic void map_messages(int m, ref bit [45:0] messages [$]);
    for (int r = 0; r < 8; r++) begin
      messages.push_back(ring_message(0, 1, 8 * r, map_regs[m][8 * r]));
      if (map_regs[m][8 * r][0])
        for (int i = 1; i < 6; i++)
          messages.push_back(ring_message(0, 1, 8 * r + i, map_regs[m][8 * r + i]));
    end
  endfunction

  function automatic void port_messages(int p, int limit_maximum, int limit_minimum, int credits_req, int credits_rwd, bit throttle,
                                        ref bit [45:0] messages [$]);
    for (int w = 0; w < WAYS; w++)
      messages.push_back(ring_message(1 + p, 1, w, {18'd0, 6'(limit_minimum), 2'd0, 6'(limit_maximum)}));
    messages.push_back(ring_message(1 + p, 1, 8'h10, {16'd0, 8'(credits_rwd), 8'(credits_req)}));
    messages.push_back(ring_message(1 + p, 1, 8'h11, {31'd0, throttle}));
  endfunction

  task automatic configure(int limit_maximum, int limit_minimum, int credits_req, int credits_rwd, int port0_req = -1, int port0_rwd = -1);
    bit [45:0] messages [$];
    bit [45:0] served [$];
    build_map(2, 0);
    map_messages(2, messages);
    for (int p = 0; p < 4; p++)
      port_messages(p, limit_maximum, limit_minimum, p == 0 && port0_req >= 0 ? port0_req : credits_req,
                    p == 0 && port0_rwd >= 0 ? port0_rwd : credits_rwd, 0, messages);
    for (int n = 0; n < 5; n++)
      messages.push_back(ring_message(n, 2, 0, 32'h0));
    $display("[%0d] configure: %0d ring messages", cycle, messages.size());
    ring_exchange(messages, served);
    for (int n = 0; n < 5; n++)
      wait_commit_done(n);
  endtask

  task automatic commit_all();
    bit [45:0] messages [$];
    bit [45:0] served [$];
    for (int n = 0; n < 5; n++)
      messages.push_back(ring_message(n, 2, 0, 32'h0));
    ring_exchange(messages, served);
    for (int n = 0; n < 5; n++)
      wait_commit_done(n);
  endtask

  task automatic set_port(int p, int limit_maximum, int limit_minimum, int credits_req, int credits_rwd, bit throttle);
    bit [45:0] messages [$];
    bit [45:0] served [$];
    port_messages(p, limit_maximum, limit_minimum, credits_req, credits_rwd, throttle, messages);
    messages.push_back(ring_message(1 + p, 2, 0, 32'h0));
    ring_exchange(messages, served);
    wait_commit_done(1 + p);
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(int timeout = 6000);
    int waited = 0;
    while ((ha_queue.size() > 0 || lane_busy != 0 || active_count > 0) && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("not idle after %0d cycles: %0d queued, %0d active", timeout, ha_queue.size(), active_count));
    wait_cycles(4);
  endtask

  task automatic wait_ready(int timeout = 3000);
    int waited = 0;
    while (lane_ready !== 2'b11 && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= timeout)
      fail("ha_req ready never rose");
  endtask

  // Resets
  task automatic core_reset(int length, bit reload = 1);
    @(negedge clk);
    $display("[%0d] core reset for %0d cycles", cycle, length);
    rst_n = 0;
    commit_sent = reload ? node_committed : 5'h00;
    ignore_outputs = 1;
    link_reset = 1;
    reset_agents();
    wait_cycles(4);
    ignore_outputs = 0;
    quiet_outputs = 1;
    wait_cycles(length - 4);
    rst_n = 1;
    link_reset = 0;
    for (int p = 0; p < 4; p++)
      if (reload && node_committed[1 + p])
        apply_port_commit(p, 1);
  endtask

  task automatic ring_reset(int length);
    @(posedge ring_clk);
    #0.5;
    ring_reset_now(length);
  endtask

  task automatic ring_reset_now(int length);
    $display("[%0d] ring reset for %0d ring cycles", cycle, length);
    ring_rst_n = 0;
    ring_in_valid <= 0;
    node_committed = 0;
    repeat (length) @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1;
  endtask

  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    commit_sent = 0;
    node_committed = 0;
    ignore_outputs = 1;
    link_reset = 1;
    reset_agents();
    repeat (10) @(posedge ring_clk);
    ignore_outputs = 0;
    quiet_outputs = 1;
    rst_n = 1;
    link_reset = 0;
    #1.3;
    ring_rst_n = 1;
    repeat (4) @(posedge ring_clk);
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Take the default seed from the run name, so that runs without +seed start the ring at different phases
  function automatic int default_seed();
    string name;
    int    sum = 0;
    if (!$value$plusargs("test=%s", name))
      name = "basic";
    for (int i = 0; i < name.len(); i++)
      sum += (i + 1) * int'(name[i]);
    return sum;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = default_seed();
    ring_phase_ns = 0.37 * real'(seed % 13);
    #(ring_phase_ns);
    forever begin
      #2.5;
      ring_clk = ~ring_clk;
    end
  end

  // Count cycles with a beat on all four response inputs
  always @(posedge clk)
    if (step_lock && ll_rsp_valid == 4'hf)
      step_all_four++;

  // Per-edge model and checker
  // Loop over ports with a variable bound so that Verilator does not unroll and inline the checks four times.
  int port_count = 4;

  always @(posedge clk) begin
    bit [56:0]  data;
    bit [276:0] response;
    int         t;
    int         p;
    int         w;
    cycle++;
    if (ready_allowed && !link_reset && !ignore_outputs)
      quiet_outputs = 0;

    // Add credits returned two edges ago
    for (p = 0; p < port_count; p++) begin
      if (crd_req_hist2[p]) begin
        if (avail_req[p] >= credit_init_req[p])
          over_return_req_seen[p] = 1;
        else
          avail_req[p]++;
      end
      if (crd_rwd_hist2[p]) begin
        if (avail_rwd[p] >= credit_init_rwd[p])
          over_return_rwd_seen[p] = 1;
        else
          avail_rwd[p]++;
      end
    end

    // Check requests issued at the previous edge
    for (p = 0; p < port_count; p++) begin
      if (ll_req_valid[p] !== 1'b0 && !ignore_outputs) begin
        data = ll_req_data[p];
        if (quiet_outputs || ll_req_valid[p] !== 1'b1)
          fail($sformatf("ll%0d_req_valid is %b while the core is in reset or unconfigured", p, ll_req_valid[p]));
        else
          check_issue(p, data);
      end else if (ll_req_valid[p] === 1'b0 && check_pick && !ignore_outputs && !quiet_outputs) begin
        check_pick_idle(p, cycle - 1);
      end
    end

    // Every request completes within the bound of the run
    if (completion_bound > 0 && cycle % 32 == 0)
      for (t = 0; t < TAGS; t++)
        if (req[t].active && req[t].taken && !req[t].late && cycle - req[t].accept_edge > completion_bound) begin
          req[t].late = 1;
          fail($sformatf("tag %0d (%s, line %h) not completed %0d cycles after it was taken", t, req[t].write ? "write" : "read",
                         req[t].addr, cycle - req[t].accept_edge));
        end

    // Take responses driven at the previous edge
    for (p = 0; p < port_count; p++) begin
      for (w = 0; w < WAYS; w++) begin
        limit_prev[p][w] = limit_now[p][w];
        cpl_last[p][w] = 0;
      end
      if (ll_rsp_valid[p])
        take_response(p, ll_rsp_data[p]);
    end

    // Home-agent lanes
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_ready[lane] === 1'b1 && (!ready_allowed || quiet_outputs) && !ignore_outputs)
        fail($sformatf("ha_req%0d_ready high before the configuration is loaded", lane));
      if (lane_valid[lane] && lane_ready[lane] === 1'b1) begin
        accept(lane);
        lane_valid[lane] <= 0;
      end else if (lane_valid[lane] && lane_ready[lane] !== 1'b1) begin
        ready_low_cycles++;
      end
    end

    // Completion channel
    if (cpl_valid !== 1'b0 && !ignore_outputs) begin
      if (quiet_outputs || cpl_valid !== 1'b1)
        fail($sformatf("ha_cpl_valid is %b while the core is in reset or unconfigured", cpl_valid));
      else
        check_completion(cpl_data);
    end
    cpl_ready_last = cpl_ready;

    // Drive the home-agent lanes
    if (lane1_alone && !link_reset && lane_busy == 0) begin
      load_lane(1, lane1_item);
      lane1_alone = 0;
    end else if (!link_reset && !ha_pause && lane_busy == 0 && ha_queue.size() > 0) begin
      if (can_load(ha_queue[0])) begin
        pending_t first;
        first = ha_queue.pop_front();
        load_lane(0, first);
        if (!ha_single_lane && ha_queue.size() > 0 && can_load(ha_queue[0]) && !conflict(first, ha_queue[0]))
          load_lane(1, ha_queue.pop_front());
      end

    // Refill a lane as soon as it is free, while the other still waits
    end else if (ha_free_lanes && !link_reset && !ha_pause && lane_busy != 2'b11 && ha_queue.size() > 0) begin
      if (can_load(ha_queue[0]))
        load_lane(lane_busy[0] ? 1 : 0, ha_queue.pop_front());
    end

    // Drive the link layers
    for (p = 0; p < port_count; p++) begin
      drive_link(p);
      crd_req_hist2[p] = crd_req_hist1[p];
      crd_req_hist1[p] = ll_crd_req[p];
      crd_rwd_hist2[p] = crd_rwd_hist1[p];
      crd_rwd_hist1[p] = ll_crd_rwd[p];
    end

    // Drive the completion ready
    case (cpl_ready_mode)
      0: cpl_ready <= 1;
      1: cpl_ready <= ($urandom % 100) < 60;
      2: cpl_ready <= !(cycle + 1 >= stall_from && cycle + 1 <= stall_to);
      default: cpl_ready <= 1;
    endcase

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Request check at the link layer
  function automatic void check_issue(int p, bit [56:0] data);
    int t = int'(data[49:40]);
    int w = int'(data[55:53]);
    int issue = cycle - 1;
    bit [1:0] matched;
    request_t r;
    if (!req[t].active || !req[t].taken) begin
      fail($sformatf("port %0d issued tag %0d, which has no request", p, t));
      return;
    end
    r = req[t];
    if (r.issued) begin
      fail($sformatf("tag %0d issued twice (port %0d)", t, p));
      return;
    end
    if (data[39:0] != r.addr[39:0] || data[56] != r.write || data[52:50] != r.hash)
      fail($sformatf("tag %0d on port %0d: fields %h do not match address %h write %0d", t, p, data, r.addr, r.write));

    // Match the decode against the candidate maps
    matched = 0;
    if (r.candidates[0] && !r.exp_error0 && int'(r.exp_port0) == p && int'(r.exp_way0) == w)
      matched[0] = 1;
    if (r.candidates[1] && !r.exp_error1 && int'(r.exp_port1) == p && int'(r.exp_way1) == w)
      matched[1] = 1;
    if (matched == 0)
      fail($sformatf("tag %0d address %h issued on port %0d way %0d, expected port %0d way %0d error %0d", t, r.addr, p, w,
                     r.exp_port0, r.exp_way0, r.exp_error0));
    req[t].matched = matched;
    note_map_choice(t, matched);
    if (w >= WAYS)
      return;

    // Oldest ready head first
    if (check_pick)
      check_pick_order(p, t, issue);
    if (limit_window[p] && outstanding[p][w] - int'(cpl_last[p][w]) >= limit_old[p][w])
      limit_window[p] = 0;

    // Credits
    if (r.write) begin
      if (avail_rwd[p] <= 0)
        fail($sformatf("port %0d issued write tag %0d with no RwD credit", p, t));
      else
        avail_rwd[p]--;
    end else begin
      if (avail_req[p] <= 0)
        fail($sformatf("port %0d issued read tag %0d with no Req credit", p, t));
      else
        avail_req[p]--;
    end

    // Throttled limit, with completions taken up to the edge before the issue
    begin
      int count = outstanding[p][w] - int'(cpl_last[p][w]);
      int allowed = limit_now[p][w] > limit_prev[p][w] ? limit_now[p][w] : limit_prev[p][w];
      if (!throttle_on[p])
        allowed = limit_max[p][w];

      // The core copies a commit at an edge that the bench cannot see, so either limit is allowed until the reply
      if (commit_window[p] && window_max[p][w] > allowed)
        allowed = window_max[p][w];
      if (count >= allowed)
        fail($sformatf("port %0d way %0d issued tag %0d with %0d outstanding against limit %0d", p, w, t, count, allowed));
    end
    outstanding[p][w]++;
    if (outstanding[p][w] > peak_outstanding[p][w])
      peak_outstanding[p][w] = outstanding[p][w];

    // Order against other requests
    for (int o = 0; o < TAGS; o++) begin
      bit settled;
      bit same_queue;
      bit same_hash;
      if (o == t || !req[o].active || !req[o].taken)
        continue;
      if (req[o].age > r.age && !(r.write && req[o].write && req[o].issued))
        continue;
      settled = req[o].done && req[o].done_edge <= issue - 1;
      same_queue = req[o].issued ? (int'(req[o].port) == p && int'(req[o].way) == w)
                 : (req[o].candidates == 2'b01 && !req[o].exp_error0 && int'(req[o].exp_port0) == p && int'(req[o].exp_way0) == w);
      if (!same_queue && req[o].addr != r.addr)
        continue;
      same_hash = req[o].hash == r.hash;
      if (req[o].write && req[o].age < r.age && !settled) begin
        if (req[o].addr == r.addr)
          fail($sformatf("tag %0d (%s) issued before the completion of older write tag %0d to line %h", t, r.write ? "write" : "read", o, r.addr));
        else if (!r.write && same_queue && same_hash)
          fail($sformatf("read tag %0d passed older write tag %0d of its hash on port %0d way %0d", t, o, p, w));
      end
      if (r.write && req[o].write && req[o].issued && !settled && same_queue && same_hash)
        fail($sformatf("write tag %0d issued while write tag %0d of the same way and hash is outstanding", t, o));
      if (!req[o].issued && same_queue && req[o].write == r.write && req[o].age < r.age)
        fail($sformatf("%s tag %0d issued ahead of older tag %0d of the same queue (port %0d way %0d)", r.write ? "write" : "read", t, o, p, w));
    end

    // Latency
    if (r.probe) begin
      int latency = issue - r.accept_edge;
      probe_requests++;
      if (latency > max_req_latency)
        max_req_latency = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("uncontended request tag %0d took %0d cycles", t, latency));
    end

    req[t].issued = 1;
    req[t].issue_edge = issue;
    if (r.write)
      bucket_issue_age[p][w][r.hash] = r.age;
    req[t].port = 2'(p);
    req[t].way = 3'(w);
    leave_queue(t, p, w, issue);
    if (issue_count[p] == 0)
      first_issue_edge[p] = issue;
    issue_count[p]++;
    last_issue_edge[p] = issue;
    if (!r.write)
      last_read_issue_edge[p] = issue;
    device_take(p, t);
  endfunction

  // Ready head of one queue at this edge, or -1
  function automatic int ready_head(int p, int w, int kind, int pick_edge);
    int o;
    int h;
    int first;
    int count;
    int allowed;
    int start;
    int shown;
    if (queue_tags[p][w][kind].size() == 0)
      return -1;
    o = queue_tags[p][w][kind][0];
    if (req[o].issued || pick_edge < req[o].pick_from)
      return -1;

    // Way below its limit. A completion taken at edge n frees its place for an issue at edge n + 2.
    count = outstanding[p][w] + (way_done_edge[p][w] > pick_edge - 2 ? 1 : 0);
    allowed = limit_max[p][w];
    if (limit_window[p] && limit_old[p][w] < allowed)
      allowed = limit_old[p][w];
    if (throttle_on[p]) begin
      if (limit_window[p] || way_done_edge[p][w] > pick_edge - 3)
        return -1;
      allowed = limit_now[p][w];
    end
    if (count >= allowed)
      return -1;

    // Credit of its kind
    if ((kind == 1 ? avail_rwd[p] : avail_req[p]) <= 0)
      return -1;

    // Writes of its way and hash, freed on the same terms
    h = int'(req[o].hash);
    if (bucket_done_edge[p][w][h] > pick_edge - 2)
      return -1;
    if (bucket_writes[p][w][h].size() > 0) begin
      first = bucket_writes[p][w][h][0];
      if (kind == 1 && first != o)
        return -1;
      if (kind == 0 && req[first].age < req[o].age)
        return -1;
    end

    // Once a younger write of its hash has issued, a read waits for the next write of its way to
    // reach the write head buffer and show that it is younger, one edge after that head is due and
    // never more than two edges. With no write queued nothing holds it.
    if (kind == 0 && bucket_issue_age[p][w][h] > req[o].age) begin
      start = req[o].pick_from > bucket_done_edge[p][w][h] + 2 ? req[o].pick_from : bucket_done_edge[p][w][h] + 2;
      if (queue_tags[p][w][1].size() > 0) begin
        shown = req[queue_tags[p][w][1][0]].pick_from + 1;
        if (shown > start + 2)
          shown = start + 2;
        if (shown > start)
          start = shown;
      end
      if (pick_edge < start)
        return -1;
    end
    return o;
  endfunction

  function automatic void check_pick_order(int p, int t, int issue);
    int o;
    for (int w = 0; w < WAYS; w++)
      for (int kind = 0; kind < 2; kind++) begin
        o = ready_head(p, w, kind, issue);
        if (o >= 0 && o != t && req[o].age < req[t].age)
          fail($sformatf("port %0d picked tag %0d (age %0d) ahead of older ready %s tag %0d (age %0d, way %0d)", p, t, req[t].age,
                         kind == 1 ? "write" : "read", o, req[o].age, w));
      end
  endfunction

  function automatic void check_pick_idle(int p, int issue);
    int o;
    for (int w = 0; w < WAYS; w++)
      for (int kind = 0; kind < 2; kind++) begin
        o = ready_head(p, w, kind, issue);
        if (o >= 0)
          fail($sformatf("port %0d issued nothing at edge %0d although %s tag %0d of way %0d was ready", p, issue,
                         kind == 1 ? "write" : "read", o, w));
      end
  endfunction

  // Record which map a request of the commit window followed
  function automatic void note_map_choice(int t, bit [1:0] matched);
    if (req[t].candidates != 2'b11)
      return;
    if (trial_mode) begin
      trial_agreed &= matched;
      return;
    end
    if (matched == 2'b11)
      return;
    if (matched == 2'b01 && req[t].age > newest_old_age)
      newest_old_age = req[t].age;
    if (matched == 2'b10 && (oldest_new_age < 0 || req[t].age < oldest_new_age))
      oldest_new_age = req[t].age;
    if (matched == 2'b10)
      map_switch_seen = 1;
    if (oldest_new_age >= 0 && newest_old_age > oldest_new_age)
      fail($sformatf("tag %0d: a request decoded with the old map is younger than one decoded with the new map", t));
  endfunction

  // Device model: take the request, schedule its credit and response
  function automatic void device_take(int p, int t);
    bit [45:0] address = req[t].addr;
    if (!line_version.exists(address))
      line_version[address] = 0;
    if (req[t].write) begin
      line_version[address]++;
      req[t].device_ready = cycle + random_range(write_latency_min, write_latency_max);
      crd_rwd_due[p].push_back(cycle + random_range(crd_delay_min, crd_delay_max));
    end else begin
      if (!req[t].relaxed && line_version[address] != req[t].version)
        fail($sformatf("read tag %0d of line %h reached the device after %0d writes, expected %0d", t, address,
                       line_version[address], req[t].version));
      req[t].line[255:0] = beat_data(address, line_version[address], 0);
      req[t].line[511:256] = beat_data(address, line_version[address], 1);
      req[t].device_ready = cycle + random_range(dev_latency_min, dev_latency_max);
      crd_req_due[p].push_back(cycle + random_range(crd_delay_min, crd_delay_max));
    end
    dev_queue[p].push_back(t);
  endfunction

  // Response taken by the block at this edge
  function automatic void take_response(int p, bit [276:0] response);
    int  t = int'(response[265:256]);
    int  w = int'(response[271:269]);
    int  load = int'(response[276:275]);
    bit  final_response;
    rsp_count[p]++;
    if (spurious_allowed && t == spurious_tag)
      return;
    final_response = response[273] || response[272];
    if (final_response) begin
      req[t].done = 1;
      req[t].done_edge = cycle;
      way_done_edge[p][w] = cycle;
      if (req[t].write)
        write_completed(t, p, w);
      if (outstanding[p][w] > 0)
        outstanding[p][w]--;
      cpl_last[p][w] = 1;
      if (throttle_on[p])
        case (load)
          0: if (limit_now[p][w] < limit_max[p][w]) limit_now[p][w]++;
          2: if (limit_now[p][w] > limit_min[p][w]) limit_now[p][w]--;
          3: limit_now[p][w] = limit_min[p][w];
          default: ;
        endcase
    end
  endfunction

  // Link-layer outputs for the next edge
  task automatic drive_link(int p);
    bit [276:0] response;
    int         t;
    bit         poison;
    bit [15:0]  cxl_tag;
    ll_rsp_valid[p] <= 0;
    ll_crd_req[p] <= 0;
    ll_crd_rwd[p] <= 0;
    if (link_reset)
      return;

    // Credits
    if (crd_pulse_req[p]) begin
      ll_crd_req[p] <= 1;
      crd_pulse_req[p] = 0;
      crd_pulse_edge[p] = cycle + 1;
    end else if (!crd_hold[p] && !req_credit_hold[p] && crd_req_due[p].size() > 0 && crd_req_due[p][0] <= cycle) begin
      ll_crd_req[p] <= 1;
      void'(crd_req_due[p].pop_front());
    end
    if (crd_pulse_rwd[p]) begin
      ll_crd_rwd[p] <= 1;
      crd_pulse_rwd[p] = 0;
      crd_pulse_edge[p] = cycle + 1;
    end else if (!crd_hold[p] && crd_rwd_due[p].size() > 0 && crd_rwd_due[p][0] <= cycle) begin
      ll_crd_rwd[p] <= 1;
      void'(crd_rwd_due[p].pop_front());
    end

    // Flood beats, which break the link-layer rules
    response = 0;
    if (flood_edge[p].size() > 0 && flood_edge[p][0] == cycle) begin
      void'(flood_edge[p].pop_front());
      response[265:256] = 10'(flood_tag[p].pop_front());
      ll_rsp_valid[p] <= 1;
      ll_rsp_data[p] <= response;
      return;
    end

    // Responses, at most one every two cycles
    if (cycle < rsp_next[p] || (parity_lock[p] && (cycle % 2) != 0))
      return;
    response[276:275] = devload_mode[p] < 4 ? 2'(devload_mode[p]) : 2'($urandom % 4);
    if (spurious_pending && spurious_port == p && beat1_tag[p] < 0) begin
      response[271:256] = {3'(spurious_way), 3'd0, 10'(spurious_tag)};
      response[273] = 1;
      spurious_pending = 0;
      ll_rsp_valid[p] <= 1;
      ll_rsp_data[p] <= response;
      rsp_next[p] = cycle + 2;
      return;
    end
    if (beat1_tag[p] >= 0) begin
      t = beat1_tag[p];
      beat1_tag[p] = -1;
      poison = ($urandom % 100) < poison_percent;
      cxl_tag = {req[t].way, req[t].hash, 10'(t)};
      response[255:0] = req[t].line[511:256];
      response[271:256] = cxl_tag;
      response[272] = 1;
      response[274] = poison;
      req[t].poison |= poison;
      ll_rsp_valid[p] <= 1;
      ll_rsp_data[p] <= response;
      rsp_next[p] = cycle + 2 + (rsp_gap_max > 0 ? random_range(0, rsp_gap_max) : 0);
      return;
    end
    // In step, every port starts a read's beat 0 on the same edges, one in four. With drift, a port
    // starts on any even edge, so the ports fall in and out of step.
    if (step_lock && ((!step_drift && cycle % 4 != 0) || ($urandom % 100) < step_skip_percent))
      return;
    foreach (dev_queue[p][i]) begin
      t = dev_queue[p][i];
      if (req[t].device_ready > cycle)
        continue;
      dev_queue[p].delete(i);
      cxl_tag = {req[t].way, req[t].hash, 10'(t)};
      response[271:256] = cxl_tag;
      if (req[t].write) begin
        response[273] = 1;
      end else begin
        poison = ($urandom % 100) < poison_percent;
        response[255:0] = req[t].line[255:0];
        response[274] = poison;
        req[t].poison = poison;
        beat1_tag[p] = t;
      end
      ll_rsp_valid[p] <= 1;
      ll_rsp_data[p] <= response;
      rsp_next[p] = cycle + 2 + (req[t].write && rsp_gap_max > 0 ? random_range(0, rsp_gap_max) : 0);
      return;
    end
  endtask

  // Completion check on the home-agent channel
  function automatic void check_completion(bit [529:0] line);
    int t = int'(line[521:512]);
    int kind = int'(line[523:522]);
    request_t r;
    completions_out++;
    if (!cpl_ready_last)
      fail("ha_cpl_valid high although ha_cpl_ready was low in the cycle before");
    if (line[529:525] != 0)
      fail("ha_cpl_data reserved bits are not 0");
    if (spurious_allowed && t == spurious_tag && kind == 1)
      return;
    if (!req[t].active || !req[t].taken) begin
      fail($sformatf("completion kind %0d for tag %0d, which has no request", kind, t));
      return;
    end
    r = req[t];
    if (r.issued) begin
      if (!r.done)
        fail($sformatf("completion for tag %0d before its device response", t));
      if (kind != (r.write ? 1 : 0))
        fail($sformatf("tag %0d %s completed with kind %0d", t, r.write ? "write" : "read", kind));
      if (kind == 0) begin
        int latency = cycle - 1 - r.done_edge;
        lines_out++;
        if (line[511:0] != r.line)
          fail($sformatf("tag %0d line %h: data does not match the device", t, r.addr));
        if (line[524] != r.poison)
          fail($sformatf("tag %0d poison %0d, expected %0d", t, line[524], r.poison));
        if (r.probe) begin
          probe_lines++;
          if (latency > max_line_latency)
            max_line_latency = latency;
          if (latency > LATENCY_BOUND)
            fail($sformatf("uncontended line tag %0d took %0d cycles", t, latency));
        end
      end
    end else begin
      bit [1:0] matched = {r.candidates[1] & r.exp_error1, r.candidates[0] & r.exp_error0};
      if (kind != 2 || matched == 0)
        fail($sformatf("tag %0d completed with kind %0d before it was issued (address %h)", t, kind, r.addr));
      note_map_choice(t, matched);
      req[t].matched = matched;
    end
    release_tag(t);
  endfunction

  // End-of-run status
  task automatic check_status(int sticky_port [4]);
    bit [31:0] status;
    ring_read(0, 8'h40, status);
    if (status[3])
      fail("node 0 STATUS reports staging overflow");
    if (status[2:0] != 3'b110 && node_committed[0])
      fail($sformatf("node 0 STATUS %h, expected map loaded and committed", status));
    for (int p = 0; p < 4; p++) begin
      ring_read(1 + p, 8'h20, status);
      if ((int'(status[31:3]) & ((1 << (WAYS + 2)) - 1)) != sticky_port[p])
        fail($sformatf("port %0d STATUS %h, expected error bits %h", p, status, sticky_port[p]));
      if (!status[2])
        fail($sformatf("port %0d STATUS %h: credits not loaded", p, status));
    end
  endtask

  task automatic print_figures();
    if (probe_requests > 0)
      $display("FIGURE req_latency_cycles %0d", max_req_latency);
    if (probe_lines > 0)
      $display("FIGURE line_latency_cycles %0d", max_line_latency);
  endtask

  // Uncontended probes: one read and one write per port, each alone
  task automatic probes(int count);
    for (int i = 0; i < count; i++) begin
      int p = i % 4;
      int w = (i / 4) % WAYS;
      send(address_for(p, w, 4000 + i), 0, 1);
      wait_idle();
      send(address_for(p, w, 4100 + i), 1, 1);
      wait_idle();
    end
  endtask

  // Random traffic over a set of lines
  task automatic random_traffic(int count, int lines, int write_percent, int error_percent);
    for (int i = 0; i < count; i++) begin
      bit [45:0] address;
      int pick = int'($urandom % 100);
      if (pick < error_percent / 2)
        address = {6'h01, 40'($urandom)};
      else if (pick < error_percent)
        address = {6'h00, 18'h00020, 22'($urandom)};
      else
        address = address_for(int'($urandom % 4), int'($urandom % WAYS), int'($urandom % lines));
      send(address, ($urandom % 100) < write_percent);
    end
  endtask

  // Working registers of one node, and the bits that their fields hold
  function automatic void node_registers(int node, output int addresses [$]);
    addresses.delete();
    if (node == 0) begin
      for (int r = 0; r < 8; r++)
        for (int f = 0; f < 6; f++)
          addresses.push_back(8 * r + f);
    end else begin
      for (int w = 0; w < WAYS; w++)
        addresses.push_back(w);
      addresses.push_back(8'h10);
      addresses.push_back(8'h11);
    end
  endfunction

  function automatic bit [31:0] field_mask(int node, int address);
    if (node >= 1) begin
      if (address < WAYS)
        return 32'h3f3f;
      return address == 8'h10 ? 32'hffff : 32'h1;
    end
    case (address % 8)
      0: return 32'h7f;
      1, 2: return 32'h3ffff;
      3, 4: return 32'h3fff_ffff;
      default: return 32'hfffff;
    endcase
  endfunction

  // A pattern that differs by node and register, taken inverted in the second pass, so that
  // every bit of every register is written both as 1 and as 0
  function automatic bit [31:0] test_pattern(int node, int index, bit invert);
    bit [31:0] base = 32'h9e37_79b9;
    int        shift = (7 * node + 3 * index) % 32;
    bit [31:0] value = shift == 0 ? base : (base << shift) | (base >> (32 - shift));
    return invert ? ~value : value;
  endfunction

  // Drive messages on consecutive ring cycles, with no retry, and collect every reply in order
  task automatic ring_burst(input bit [45:0] messages [$], output bit [45:0] replies [$]);
    int waited;
    ring_replies.delete();
    foreach (messages[i]) begin
      @(posedge ring_clk);
      ring_in_valid <= 1;
      ring_in_data <= messages[i];
    end
    @(posedge ring_clk);
    ring_in_valid <= 0;
    for (waited = 0; ring_replies.size() < messages.size() && waited < 20; waited++)
      @(posedge ring_clk);
    replies = ring_replies;
    if (replies.size() != messages.size())
      fail($sformatf("ring returned %0d of %0d messages of a burst", replies.size(), messages.size()));
  endtask

  // Write two patterns into every working register of every node. Each register is read in the
  // ring cycle after its own write, because a write to a register that shares its clock gate
  // clocks it again, and the whole node is read once more after the last write. The committed
  // configuration is then written back.
  task automatic register_read_back();
    for (int node = 0; node < 5; node++) begin
      int        addresses [$];
      bit [45:0] messages [$];
      bit [45:0] served [$];
      bit [31:0] expected;
      int        errors_before = errors;
      node_registers(node, addresses);
      for (int pass = 0; pass < 2; pass++) begin
        messages.delete();
        foreach (addresses[i]) begin
          messages.push_back(ring_message(node, 1, addresses[i], test_pattern(node, i, pass)));
          messages.push_back(ring_message(node, 0, addresses[i], 32'h0));
        end
        foreach (addresses[i])
          messages.push_back(ring_message(node, 0, addresses[i], 32'h0));
        ring_exchange(messages, served);
        if (served.size() != messages.size()) begin
          fail($sformatf("node %0d served %0d of %0d read-back messages", node, served.size(), messages.size()));
          continue;
        end

        // Check each read against the pattern of its register
        foreach (addresses[i]) begin
          expected = test_pattern(node, i, pass) & field_mask(node, addresses[i]);
          if (served[2 * i + 1][31:0] != expected)
            fail($sformatf("node %0d address %h reads %h right after a write of %h, expected %h", node, addresses[i],
                           served[2 * i + 1][31:0], test_pattern(node, i, pass), expected));
          if (served[2 * addresses.size() + i][31:0] != expected)
            fail($sformatf("node %0d address %h reads %h after the writes to the node's other registers, expected %h", node,
                           addresses[i], served[2 * addresses.size() + i][31:0], expected));
        end
      end

      // Write the committed values back
      messages.delete();
      foreach (addresses[i])
        messages.push_back(ring_message(node, 1, addresses[i], node == 0 ? map_regs[0][addresses[i]] : port_core[node - 1][addresses[i]]));
      ring_exchange(messages, served);
      if (errors == errors_before)
        $display("[%0d] node %0d: %0d registers read back after each write", cycle, node, addresses.size());
    end
  endtask

  // Commit one node whose committed flag a write has cleared. A second commit and a write follow
  // in the next two ring cycles and must pass unserved, and STATUS is read in every ring cycle
  // after them. No read may show the committed flag while the node is still busy.
  task automatic commit_sequence(int node);
    int        status_address = node == 0 ? 8'h40 : 8'h20;
    int        probe_address = node == 0 ? 8 * 7 + 1 : 8'h10;
    bit [31:0] probe_value = node == 0 ? map_regs[0][probe_address] : port_core[node - 1][probe_address];
    bit [45:0] commit_message = ring_message(node, 2, 0, 32'h0);
    bit [45:0] write_message = ring_message(node, 1, probe_address, ~probe_value & field_mask(node, probe_address));
    bit [45:0] messages [$];
    bit [45:0] replies [$];
    bit [31:0] value;
    int        busy_reads = 0;

    // Expect the committed flag clear after the write
    ring_read(node, status_address, value);
    if (value[1])
      fail($sformatf("node %0d STATUS %h shows committed after a write", node, value));

    messages.push_back(commit_message);
    messages.push_back(commit_message);
    messages.push_back(write_message);
    for (int i = 0; i < 14; i++)
      messages.push_back(ring_message(node, 0, status_address, 32'h0));
    ring_model_send(commit_message);
    commit_sent[node] = 1;
    ring_burst(messages, replies);
    if (replies.size() != messages.size())
      return;
    if (replies[0] != {1'b1, commit_message[44:0]})
      fail($sformatf("node %0d commit %h came back as %h", node, commit_message, replies[0]));
    else
      ring_model(replies[0]);
    if (replies[1] != commit_message)
      fail($sformatf("node %0d commit sent behind its commit came back as %h, expected it unserved", node, replies[1]));
    if (replies[2] != write_message)
      fail($sformatf("node %0d write sent behind its commit came back as %h, expected it unserved", node, replies[2]));
    for (int i = 3; i < messages.size(); i++) begin
      value = replies[i][31:0];
      if (value[0])
        busy_reads++;
      if (value[1:0] == 2'b11)
        fail($sformatf("node %0d STATUS %h shows committed while the commit is busy, %0d ring cycles after it", node, value, i));
    end
    if (busy_reads == 0)
      fail($sformatf("node %0d STATUS never showed busy after a commit", node));
    wait_commit_done(node);

    // Expect the refused write nowhere
    ring_read(node, probe_address, value);
    if (value != (probe_value & field_mask(node, probe_address)))
      fail($sformatf("node %0d address %h reads %h after a write refused as busy, expected %h", node, probe_address, value,
                     probe_value));
    $display("[%0d] node %0d: commit busy for %0d STATUS reads, second commit and write refused", cycle, node, busy_reads);
  endtask

  // Tests
  task automatic test_basic();
    bit [31:0] value;
    int node0_unmapped [4] = '{8'h06, 8'h07, 8'h0e, 8'h41};
    int sticky [4] = '{0, 0, 0, 0};
    power_up();
    wait_cycles(100);
    if (lane_ready !== 2'b00)
      fail("ha_req ready high with no configuration loaded");
    configure(32, 4, 16, 16);
    wait_ready();

    // Read back and ring rules
    ring_read(0, 1 * 8 + 1, value);
    if (value != 32'h00020)
      fail($sformatf("RANGE_BASE of range 1 reads %h", value));
    ring_read(1, 8'h10, value);
    if (value[15:0] != 16'h1010)
      fail($sformatf("CREDIT_INIT of port 0 reads %h", value));
    ring_read(2, 8'h3f, value);
    if (value != 0)
      fail($sformatf("unmapped address reads %h", value));

    // Node 0 holds only 8r to 8r + 5 and STATUS, so 8r + 6, 8r + 7 and 0x41 read 0
    foreach (node0_unmapped[i]) begin
      ring_read(0, node0_unmapped[i], value);
      if (value != 0)
        fail($sformatf("node 0 unmapped address %h reads %h", node0_unmapped[i], value));
    end
    begin
      bit [45:0] messages [$];
      bit [45:0] served [$];
      messages.push_back(ring_message(3, 3, 8'h10, 32'h1234));
      messages.push_back(ring_message(6, 1, 8'h10, 32'h1234));
      ring_exchange(messages, served);
    end
    ring_write(3, 8'h20, 32'hffff_ffff);
    ring_read(3, 8'h20, value);
    if (value[8:3] != 0)
      fail($sformatf("write to read-only STATUS changed it to %h", value));
    ring_commit(3);
    wait_commit_done(3);

    // Every working register, then a commit of every node
    $display("[%0d] register read-back", cycle);
    register_read_back();
    for (int n = 0; n < 5; n++)
      commit_sequence(n);

    $display("[%0d] probes", cycle);
    probes(8);
    $display("[%0d] random traffic", cycle);
    poison_percent = 10;
    random_traffic(400, 40, 40, 8);
    wait_idle();
    check_status(sticky);
  endtask

  logic [63:0] map_words [0:4095];
  logic [63:0] request_words [0:8191];

  // Apply one map file by its own ring messages and commit, then send its request vectors
  task automatic decode_vectors(string map_name, string request_name);
    int        count;
    bit [45:0] messages [$];
    bit [45:0] served [$];
    for (int i = 0; i < 4096; i++)
      map_words[i] = 64'hx;
    for (int i = 0; i < 8192; i++)
      request_words[i] = 64'hx;
    $readmemh({cases_dir, "/", map_name}, map_words);
    $readmemh({cases_dir, "/", request_name}, request_words);
    if ($isunknown(map_words[0]) || $isunknown(request_words[0]) || map_words[0] == 0 || request_words[0] == 0) begin
      fail({"decode vectors missing or empty: ", cases_dir, "/", map_name, " or ", request_name});
      return;
    end

    count = int'(map_words[0]);
    $display("[%0d] decode: %0d map messages from %s", cycle, count, map_name);
    for (int i = 1; i <= count; i++)
      messages.push_back(map_words[i][45:0]);
    ring_exchange(messages, served);
    wait_commit_done(0);
    wait_ready();

    count = int'(request_words[0]);
    $display("[%0d] decode: %0d requests from %s", cycle, count, request_name);
    for (int i = 1; i <= count; i++) begin
      bit [63:0] word = request_words[i];
      bit error;
      bit [1:0] port;
      bit [2:0] way;
      decode(0, word[45:0], error, port, way);
      if (error != word[51] || (!error && (port != word[47:46] || way != word[50:48])))
        fail($sformatf("%s vector %0d address %h expects port %0d way %0d error %0d, bench decodes port %0d way %0d error %0d",
                       request_name, i, word[45:0], word[47:46], word[50:48], word[51], port, way, error));
      send(word[45:0], i % 3 == 0);
    end
    wait_idle(20000);
  endtask

  task automatic test_decode();
    int        sticky [4] = '{0, 0, 0, 0};
    bit [45:0] messages [$];
    bit [45:0] served [$];
    power_up();

    // Ports first, then each map with its requests
    for (int p = 0; p < 4; p++)
      port_messages(p, 32, 4, 16, 16, 0, messages);
    for (int n = 1; n < 5; n++)
      messages.push_back(ring_message(n, 2, 0, 32'h0));
    ring_exchange(messages, served);
    decode_vectors("decode_map.mem", "decode_requests.mem");
    upper_bit_errors();
    decode_vectors("decode_map_disabled.mem", "decode_requests_disabled.mem");
    upper_range();
    check_status(sticky);
  endtask

  // Mapped vectors of the last request file with host physical address bit 44, 45 or both set. Every
  // range of the map ends below window 0x10000, so each must give a decode error.
  task automatic upper_bit_errors();
    int count = int'(request_words[0]);
    int sent = 0;
    $display("[%0d] decode: mapped vectors with host physical address bits 45:44 set", cycle);
    for (int i = 1; i <= count && sent < 48; i++) begin
      bit [45:0] address = request_words[i][45:0];
      bit error;
      bit [1:0] port;
      bit [2:0] way;
      decode(0, address, error, port, way);
      if (error || address[39:38] != 0)
        continue;
      address[39:38] = 2'(1 + sent % 3);
      decode(0, address, error, port, way);
      if (!error)
        fail($sformatf("address %h hits the map although every range ends below window 0x10000", address));
      send(address, sent % 2 == 1);
      sent++;
    end
    wait_idle(20000);
  endtask

  // Range 6 over windows 0x10000 to 0x3ffff, so that requests with host physical address bits 45:44
  // set are issued, with all 40 address bits and the hash of the full line address
  task automatic upper_range();
    bit [45:0] messages [$];
    bit [45:0] served [$];
    bit [31:0] targets [3] = '{0, 0, 0};
    $display("[%0d] decode: range 6 over windows 0x10000 to 0x3ffff", cycle);
    for (int i = 0; i < 16; i++)
      targets[i / 6][5 * (i % 6) +: 5] = {2'(i % 4), 3'(i / 4)};
    messages.push_back(ring_message(0, 1, 8 * 6, {25'd0, 3'd2, 3'd4, 1'b1}));
    messages.push_back(ring_message(0, 1, 8 * 6 + 1, 32'h10000));
    messages.push_back(ring_message(0, 1, 8 * 6 + 2, 32'h3ffff));
    for (int i = 0; i < 3; i++)
      messages.push_back(ring_message(0, 1, 8 * 6 + 3 + i, targets[i]));
    messages.push_back(ring_message(0, 2, 0, 32'h0));
    ring_exchange(messages, served);
    wait_commit_done(0);
    wait_ready();
    for (int i = 0; i < 96; i++) begin
      bit [45:0] address = {6'h00, 2'(1 + i % 3), 38'({$urandom, $urandom})};
      bit error;
      bit [1:0] port;
      bit [2:0] way;
      decode(0, address, error, port, way);
      if (error)
        fail($sformatf("address %h misses range 6 in the bench's own decode", address));
      send(address, i % 3 == 0);
    end
    wait_idle(20000);
  endtask

  // Lines of every port, way and hash bucket, four of each
  bit [45:0] bucket_lines [4][WAYS][8][4];

  task automatic build_bucket_lines();
    int found [8];
    for (int p = 0; p < 4; p++)
      for (int w = 0; w < WAYS; w++) begin
        int left = 32;
        found = '{default: 0};
        for (int i = 1000; left > 0; i++) begin
          bit [45:0] address = address_for(p, w, i);
          int h = int'(line_hash(address[39:0]));
          if (found[h] < 4) begin
            bucket_lines[p][w][h][found[h]] = address;
            found[h]++;
            left--;
          end
        end
      end
  endtask

  // Burst rate of one port from its first to its last issue
  task automatic print_issue_rate(int port, int total);
    int rate;
    if (issue_count[port] != total)
      fail($sformatf("port %0d issued %0d of %0d", port, issue_count[port], total));
    rate = (issue_count[port] * 1000) / (last_issue_edge[port] - first_issue_edge[port] + 1);
    $display("[%0d] port %0d issued %0d from edge %0d to %0d", cycle, port, issue_count[port], first_issue_edge[port], last_issue_edge[port]);
    $display("FIGURE issue_per_kcycle %0d", rate);
  endtask

  function automatic int port_reads(int p);
    int count = 0;
    for (int w = 0; w < WAYS; w++)
      count += enqueued_reads[p][w];
    return count;
  endfunction

  // Stop port p with a limit of 0 and fill its way 0 read queue, then keep both lanes busy with more
  // reads for the port until its steering FIFO is full. Both lanes must then stay low, and after
  // the limit opens every read must issue once.
  task automatic fill_port(int p, int total);
    int stalled = 0;
    int issued_before = issue_count[p];
    int taken_before = port_reads(p);
    set_port(p, 0, 0, 200, 200, 0);
    $display("[%0d] filling port %0d behind a limit of 0", cycle, p);
    ha_free_lanes = 1;
    for (int i = 0; i < 64; i++)
      send(address_for(p, 0, i), 0);
    for (int i = 0; i < total - 64; i++)
      send(address_for(p, 1 + i % 3, i), 0);
    for (int waited = 0; waited < 2000 && stalled < 50; waited++) begin
      @(negedge clk);
      stalled = lane_ready == 2'b00 && lane_busy != 0 ? stalled + 1 : 0;
    end
    if (stalled < 50)
      fail($sformatf("the lanes did not stop while port %0d was stopped with a full queue", p));
    if (issue_count[p] != issued_before)
      fail($sformatf("port %0d issued %0d requests at limit 0", p, issue_count[p] - issued_before));
    $display("[%0d] lanes stopped with %0d requests taken and %0d waiting", cycle, port_reads(p) - taken_before,
             ha_queue.size() + lane_busy[0] + lane_busy[1]);

    // Open the limit and expect every request once
    $display("[%0d] releasing port %0d", cycle, p);
    set_port(p, 63, 63, 200, 200, 0);
    wait_idle();
    ha_free_lanes = 0;
    if (issue_count[p] != issued_before + total)
      fail($sformatf("port %0d issued %0d of %0d", p, issue_count[p] - issued_before, total));
  endtask

  // Fill one read queue and the steering FIFO of port 0, release the burst and measure it, and queue a
  // write behind reads in every way. Then fill each other port in turn, since the lanes check the room
  // of every FIFO on its own.
  task automatic test_issue_one_way();
    int sticky [4] = '{0, 0, 0, 0};
    int total = 88;
    power_up();
    configure(63, 63, 200, 200);
    wait_ready();
    dev_latency_min = 2;
    dev_latency_max = 4;
    fill_port(0, total);
    print_issue_rate(0, total);
    for (int p = 0; p < 4; p++)
      for (int w = 0; w < WAYS; w++)
        write_behind_reads(p, w);
    for (int p = 1; p < 4; p++)
      fill_port(p, total);
    probes(4);
    check_status(sticky);
  endtask

  // Queue a write and 12 younger reads of port p and one way while 13 older reads of the way issue one
  // per cycle. The write must reach its head and issue before every younger read, and the older reads
  // must go on issuing back to back.
  task automatic write_behind_reads(int p, int way);
    int issued_before;
    int write_tag = -1;
    int younger_tags [$];
    int passed = 0;
    int older_after = 0;
    int older_first = -1;
    int older_last = -1;
    bit [45:0] write_line;
    bit [45:0] read_lines [$];
    $display("[%0d] write queued behind 13 reads of port %0d way %0d that issue back to back", cycle, p, way);
    dev_latency_min = 100;
    dev_latency_max = 150;
    write_latency_min = 100;
    write_latency_max = 150;

    // Stop the way and queue the older reads
    set_way_limits(p, way, 0, 63);
    for (int i = 0; i < 13; i++)
      send(address_for(p, way, 5000 + i), 0);
    while (ha_queue.size() > 0 || lane_busy != 0)
      @(negedge clk);
    wait_cycles(20);

    // Pick a write line of hash 0 and younger reads of other hashes, so that none waits for the write
    write_line = address_with_hash(p, way, 0, 0);
    for (int i = 5100; read_lines.size() < 12; i++)
      if (line_hash(address_for(p, way, i)) != 0)
        read_lines.push_back(address_for(p, way, i));

    // Open the way, and send the write and the younger reads at its first issue
    issued_before = issue_count[p];
    fork
      set_way_limits(p, way, 63, 63);
      begin
        while (issue_count[p] == issued_before)
          @(negedge clk);
        send(write_line, 1);
        foreach (read_lines[i])
          send(read_lines[i], 0);
        while (ha_queue.size() > 0 || lane_busy != 0)
          @(negedge clk);
        for (int t = 0; t < TAGS; t++)
          if (req[t].active && req[t].taken && req[t].addr == write_line && req[t].write)
            write_tag = t;
          else if (req[t].active && req[t].taken && !req[t].write && req[t].addr inside {read_lines})
            younger_tags.push_back(t);
      end
    join
    wait_idle();

    // Expect the write ahead of every younger read
    if (write_tag < 0 || younger_tags.size() != 12) begin
      fail($sformatf("write behind reads: found write tag %0d and %0d of 12 younger reads", write_tag, younger_tags.size()));
    end else begin
      foreach (younger_tags[i])
        if (req[younger_tags[i]].issue_edge < req[write_tag].issue_edge)
          passed++;
      for (int i = 0; i < 13; i++)
        for (int t = 0; t < TAGS; t++)
          if (req[t].addr == address_for(p, way, 5000 + i) && !req[t].write && req[t].issue_edge > req[write_tag].issue_edge)
            older_after++;
      for (int i = 0; i < 13; i++)
        for (int t = 0; t < TAGS; t++)
          if (req[t].addr == address_for(p, way, 5000 + i) && !req[t].write && req[t].issue_edge > 0) begin
            if (older_first < 0 || req[t].issue_edge < older_first)
              older_first = req[t].issue_edge;
            if (req[t].issue_edge > older_last)
              older_last = req[t].issue_edge;
          end
      $display("[%0d] write tag %0d taken at edge %0d, issued at edge %0d, after %0d of 12 younger reads, before %0d older reads; older reads issued at edges %0d to %0d",
               cycle, write_tag, req[write_tag].accept_edge, req[write_tag].issue_edge, passed, older_after, older_first, older_last);
      if (passed > 0)
        fail($sformatf("%0d younger reads of port %0d way %0d issued ahead of write tag %0d", passed, p, way, write_tag));
      // The 13 older reads and at most the write between them take one edge each, and one queue of the
      // way can be a cycle late while both issue: the older reads span at most 14 edges
      if (older_first < 0 || older_last - older_first > 14)
        fail($sformatf("the 13 older reads of port %0d way %0d issued at edges %0d to %0d, more than 14 edges apart",
                       p, way, older_first, older_last));
    end
    dev_latency_min = 2;
    dev_latency_max = 4;
    write_latency_min = 6;
    write_latency_max = 24;
  endtask

  // Preload reads and writes into every queue of every port, then open the limits together
  task automatic test_issue_all_ways();
    int sticky [4] = '{0, 0, 0, 0};
    int runs [$];
    int late_runs [$];
    int total [4];
    int reads [4];
    int writes [4];
    bit [45:0] messages [$];
    bit [45:0] served [$];
    power_up();
    configure(0, 0, 200, 200);
    wait_ready();
    dev_latency_min = 2;
    dev_latency_max = 4;
    write_latency_min = 2;
    write_latency_max = 6;
    build_bucket_lines();

    // Cut every queue's requests into runs of four, so that each queue also issues back to back.
    // Port 1 gets one write per hash and way, younger than all its reads, so that its burst never
    // waits for a write completion queued behind read beats at the device. It holds 63 requests per
    // way, the largest limit, because reads complete only once every four cycles and a larger load
    // lets one way reach its limit after the other ways have emptied.
    for (int p = 0; p < 4; p++) begin
      reads[p] = p == 1 ? 55 : 24;
      writes[p] = p == 1 ? 8 : 16;
      total[p] = WAYS * (reads[p] + writes[p]);
      for (int w = 0; w < WAYS; w++) begin
        for (int first = 0; first < reads[p]; first += 4)
          runs.push_back(((p * WAYS + w) * 2 + 0) * 256 + first);
        for (int first = 0; first < writes[p]; first += 4)
          if (p == 1)
            late_runs.push_back(((p * WAYS + w) * 2 + 1) * 256 + first);
          else
            runs.push_back(((p * WAYS + w) * 2 + 1) * 256 + first);
      end
    end
    $display("[%0d] preloading %0d requests in %0d runs", cycle, total[0] + total[1] + total[2] + total[3],
             runs.size() + late_runs.size());
    while (runs.size() > 0 || late_runs.size() > 0) begin
      int pick;
      int code;
      int first;
      int queue;
      int p;
      int w;
      bit write;
      int last;
      if (runs.size() > 0) begin
        pick = int'($urandom % runs.size());
        code = runs[pick];
        runs.delete(pick);
      end else begin
        code = late_runs.pop_front();
      end
      first = code % 256;
      queue = code / 256;
      p = queue / (2 * WAYS);
      w = (queue / 2) % WAYS;
      write = queue % 2 == 1;
      last = write ? writes[p] : reads[p];
      for (int i = first; i < first + 4 && i < last; i++)
        if (write)
          send(bucket_lines[p][w][i % 8][i / 8], 1);
        else
          send(address_for(p, w, i), 0);
    end
    while (ha_queue.size() > 0 || lane_busy != 0)
      @(negedge clk);
    wait_cycles(20);
    for (int p = 0; p < 4; p++)
      if (issue_count[p] != 0)
        fail($sformatf("port %0d issued %0d requests at limit 0", p, issue_count[p]));

    // Open every port in one ring pass
    $display("[%0d] releasing all four ports", cycle);
    for (int p = 0; p < 4; p++) begin
      port_messages(p, 63, 63, 200, 200, 0, messages);
      messages.push_back(ring_message(1 + p, 2, 0, 32'h0));
    end
    ring_exchange(messages, served);
    for (int p = 0; p < 4; p++)
      wait_commit_done(1 + p);
    wait_idle();
    for (int p = 0; p < 4; p++)
      if (p != 1 && issue_count[p] != total[p])
        fail($sformatf("port %0d issued %0d of %0d", p, issue_count[p], total[p]));
    print_issue_rate(1, total[1]);
    for (int w = 0; w < WAYS; w++)
      $display("[%0d] port 1 way %0d: %0d requests, at most %0d outstanding against a limit of 63", cycle, w,
               reads[1] + writes[1], peak_outstanding[1][w]);
    round_preload();
    long_wait();
    probes(4);
    check_status(sticky);
  endtask

  // Preload every port behind a limit of 0 with four rounds of one request per queue, then open all
  // four. Reads use buckets 0 to 3 and writes buckets 4 to 7, so that no head waits for a write and each
  // port must issue its requests in age order. Each issue then moves the next entry of its queue up
  // while the head of every other queue lies between the two in age.
  task automatic round_preload();
    bit [45:0] messages [$];
    bit [45:0] served [$];
    int        issued_before [4];
    $display("[%0d] every port: four rounds of one request per queue, preloaded behind a limit of 0", cycle);
    for (int p = 0; p < 4; p++) begin
      port_messages(p, 0, 0, 200, 200, 0, messages);
      messages.push_back(ring_message(1 + p, 2, 0, 32'h0));
      issued_before[p] = issue_count[p];
    end
    ring_exchange(messages, served);
    for (int p = 0; p < 4; p++)
      wait_commit_done(1 + p);
    for (int round = 0; round < 4; round++)
      for (int w = 0; w < WAYS; w++)
        for (int p = 0; p < 4; p++) begin
          send(bucket_lines[p][w][round][3], 0);
          send(bucket_lines[p][w][4 + round][3], 1);
        end
    while (ha_queue.size() > 0 || lane_busy != 0)
      @(negedge clk);
    wait_cycles(20);

    // Open every port in one ring pass
    messages.delete();
    for (int p = 0; p < 4; p++) begin
      port_messages(p, 63, 63, 200, 200, 0, messages);
      messages.push_back(ring_message(1 + p, 2, 0, 32'h0));
    end
    ring_exchange(messages, served);
    for (int p = 0; p < 4; p++)
      wait_commit_done(1 + p);
    wait_idle();
    for (int p = 0; p < 4; p++)
      if (issue_count[p] != issued_before[p] + 8 * WAYS)
        fail($sformatf("port %0d issued %0d of %0d preloaded in rounds", p, issue_count[p] - issued_before[p], 8 * WAYS));
  endtask

  // Write the limit of one way and of every other way of one port, and commit
  task automatic set_way_limits(int p, int way, int way_limit, int other_limit);
    bit [45:0] messages [$];
    bit [45:0] served [$];
    for (int w = 0; w < WAYS; w++) begin
      int limit = w == way ? way_limit : other_limit;
      messages.push_back(ring_message(1 + p, 1, w, {18'd0, 6'(limit), 2'd0, 6'(limit)}));
    end
    messages.push_back(ring_message(1 + p, 2, 0, 32'h0));
    ring_exchange(messages, served);
    wait_commit_done(1 + p);
  endtask

  // Hold one read of port 3 way 0 behind a limit of 0 for more than 4,096 cycles. Ways 1 to 3 run at
  // a limit of 1 against a slow device, so their heads are loaded one by one from a backlog taken
  // 1,000 cycles after the held read, and the heads loaded more than 4,096 cycles after the held read
  // are compared with it then. Reads queued behind the held one keep the port's latest stamp recent.
  // Every way then opens at one edge, and the held read must go first, since it is the oldest ready head.
  task automatic long_wait();
    int first_tag;
    int first_edge;
    int backlog [WAYS];
    $display("[%0d] port 3: one read held behind a limit of 0 while ways 1 to 3 issue from a backlog", cycle);
    set_way_limits(3, 0, 0, 1);
    dev_latency_min = 120;
    dev_latency_max = 120;
    send(address_for(3, 0, 2000), 0);
    while (ha_queue.size() > 0 || lane_busy != 0)
      @(negedge clk);
    first_tag = lane_tag[0];
    first_edge = req[first_tag].accept_edge;
    wait_cycles(1000);
    for (int i = 0; i < 180; i++)
      send(address_for(3, 1 + i % 3, 2100 + i), 0);

    // Open every way 4,600 cycles after the held read, while the backlog still waits
    for (int i = 0; cycle < first_edge + 4600; i++) begin
      if (i % 100 == 0)
        send(address_for(3, 0, 2400 + i / 100), 0);
      @(negedge clk);
    end
    for (int w = 0; w < WAYS; w++)
      backlog[w] = queue_tags[3][w][0].size();
    $display("[%0d] port 3: opening every way %0d cycles after read tag %0d was taken, %0d %0d %0d reads still queued in ways 1 to 3",
             cycle, cycle - first_edge, first_tag, backlog[1], backlog[2], backlog[3]);
    if (req[first_tag].issued)
      fail($sformatf("read tag %0d issued on port 3 way 0 at a limit of 0", first_tag));
    if (backlog[1] == 0 || backlog[2] == 0 || backlog[3] == 0)
      fail("port 3 ways 1 to 3 emptied their queues before the held read was released");
    set_way_limits(3, 0, 8, 8);
    for (int waited = 0; waited < 2000 && !req[first_tag].issued; waited++)
      @(negedge clk);
    if (req[first_tag].issued)
      $display("[%0d] port 3: the held read issued %0d cycles after it was taken", cycle, req[first_tag].issue_edge - first_edge);
    else
      fail($sformatf("read tag %0d not issued 2,000 cycles after its way opened", first_tag));
    wait_idle();
    dev_latency_min = 2;
    dev_latency_max = 4;
  endtask

  task automatic test_workload();
    int sticky [4] = '{0, 0, 0, 0};
    int window = 1000;
    int start_lines;
    int start_rsp [4];
    int rate;
    power_up();
    configure(63, 8, 64, 64);
    wait_ready();
    dev_latency_min = 12;
    dev_latency_max = 30;
    devload_mode = '{4, 4, 4, 4};
    parity_lock = 4'hf;
    ha_max_active = 480;

    // Keep reads coming to every port and way
    $display("[%0d] workload: reads at full rate", cycle);
    for (int i = 0; i < 1500; i++)
      send(address_for(i % 4, (i / 4) % WAYS, i / 16 + 64 * int'($urandom % 8)), 0);
    wait_cycles(200);
    start_lines = lines_out;
    for (int p = 0; p < 4; p++)
      start_rsp[p] = rsp_count[p];
    wait_cycles(window);
    rate = ((lines_out - start_lines) * 1000) / window;
    for (int p = 0; p < 4; p++)
      if (rsp_count[p] - start_rsp[p] != window / 2)
        fail($sformatf("port %0d gave %0d responses in the window, not %0d: the window is not at full rate", p,
                       rsp_count[p] - start_rsp[p], window / 2));
    $display("[%0d] workload: %0d lines in %0d cycles", cycle, lines_out - start_lines, window);
    if (test_name == "workload")
      $display("FIGURE lines_per_kcycle %0d", rate);
    wait_idle();
    one_group_passes();

    // Mixed traffic with a random completion ready
    $display("[%0d] workload: mixed traffic, random ha_cpl_ready", cycle);
    parity_lock = 0;
    cpl_ready_mode = 1;
    poison_percent = 5;
    random_traffic(300, 64, 30, 4);
    wait_idle();
    cpl_ready_mode = 0;
    check_status(sticky);
  endtask

  // Every port returns lines of one tag group, first in step, so that all four send beat 0 to bank
  // 2g at one edge and beat 1 to bank 2g + 1 two cycles later. Two more passes start reads on any
  // even edge with random gaps, so that the ports fall out of step and line reads of the group find
  // room between the beats, where new heads lose their first cycle to them.
  task automatic one_group_passes();
    bit [31:0] status;
    int        start_lines;
    int        start_rsp [4];
    int        start_edge;
    for (int pass = 0; pass < 12; pass++) begin
      int g = pass / 3;
      int count;
      step_drift = pass % 3 != 0;
      step_skip_percent = 10 * (pass % 3);
      count = step_drift ? 600 : 300;
      if (step_drift)
        $display("[%0d] workload: all ports on tag group %0d, drifting with %0d%% gaps", cycle, g, step_skip_percent);
      else
        $display("[%0d] workload: all ports on tag group %0d in step", cycle, g);
      step_all_four = 0;
      tag_group = g;
      step_lock = 1;
      start_lines = lines_out;
      start_edge = cycle;
      for (int p = 0; p < 4; p++)
        start_rsp[p] = rsp_count[p];
      for (int i = 0; i < count; i++)
        send(address_for(i % 4, (i / 4) % WAYS, 3000 + i / 16 + 64 * int'($urandom % 8)), 0);
      wait_idle(3000);
      $display("[%0d] workload: %0d lines in %0d cycles, responses %0d %0d %0d %0d, all four ports together in %0d cycles", cycle,
               lines_out - start_lines, cycle - start_edge, rsp_count[0] - start_rsp[0], rsp_count[1] - start_rsp[1],
               rsp_count[2] - start_rsp[2], rsp_count[3] - start_rsp[3], step_all_four);
      if (lines_out - start_lines != count)
        fail($sformatf("tag group %0d gave %0d of %0d lines", g, lines_out - start_lines, count));
      ring_read(0, 8'h40, status);
      if (status[3]) begin
        fail($sformatf("node 0 STATUS reports staging overflow with all ports on tag group %0d", g));
        break;
      end
    end
    step_lock = 0;
    step_drift = 0;
    step_skip_percent = 0;
    tag_group = -1;
  endtask

  function automatic bit read_pending(bit [45:0] address);
    foreach (ha_queue[i])
      if (!ha_queue[i].write && ha_queue[i].addr == address)
        return 1;
    return read_active_to(address);
  endfunction

  // Requests spread over all sixteen ways, half of them to one hot bucket of each way that moves
  // every 40 requests of the way
  task automatic bucket_traffic(int count, int write_percent, int hot_percent);
    int order [16];
    int hot [4][WAYS];
    for (int i = 0; i < count; i++) begin
      int slot;
      int p;
      int w;
      int h;
      int line;
      bit write;
      bit [45:0] address;

      // Shuffle the ways for each group of sixteen
      if (i % 16 == 0) begin
        for (int k = 0; k < 16; k++)
          order[k] = k;
        for (int k = 15; k > 0; k--) begin
          int j = int'($urandom % (k + 1));
          int swap = order[k];
          order[k] = order[j];
          order[j] = swap;
        end
      end
      if (i % 640 == 0)
        for (int q = 0; q < 16; q++)
          hot[q % 4][q / 4] = int'($urandom % 8);
      slot = order[i % 16];
      p = slot % 4;
      w = slot / 4;
      h = ($urandom % 100) < hot_percent ? hot[p][w] : int'($urandom % 8);
      write = ($urandom % 100) < write_percent;
      line = int'($urandom % 4);
      address = bucket_lines[p][w][h][line];

      // Keep the home agent's rule: no write to a line that an older read has not completed
      if (write && read_pending(address)) begin
        write = 0;
        for (int k = 1; k < 4; k++)
          if (!read_pending(bucket_lines[p][w][h][(line + k) % 4])) begin
            address = bucket_lines[p][w][h][(line + k) % 4];
            write = 1;
            break;
          end
      end
      while (ha_queue.size() >= 8)
        @(negedge clk);
      send(address, write);
    end
  endtask

  // Show that every queue wrapped its 64 rows
  task automatic report_queue_use();
    int fewest_reads = TAGS;
    int fewest_writes = TAGS;
    for (int p = 0; p < 4; p++)
      for (int w = 0; w < WAYS; w++) begin
        if (enqueued_reads[p][w] < fewest_reads)
          fewest_reads = enqueued_reads[p][w];
        if (enqueued_writes[p][w] < fewest_writes)
          fewest_writes = enqueued_writes[p][w];
      end
    $display("[%0d] fewest requests through one queue: %0d reads, %0d writes", cycle, fewest_reads, fewest_writes);
  endtask

  // In every way of every port, a slow write of bucket b is outstanding and a second write of b waits
  // at the head of the write queue. The way then takes 64 younger reads of the other buckets, one in
  // every row of its read queue, and each must pass the waiting write as soon as it is at its head.
  task automatic reads_past_held_write();
    int slow_tags [$];
    int waited = 0;
    bit waiting = 1;
    $display("[%0d] 64 reads in every way pass a write held by an older write of its bucket", cycle);
    write_latency_min = 1500;
    write_latency_max = 1500;
    for (int q = 0; q < 16; q++)
      send(bucket_lines[q % 4][q / 4][(q + 2) % 8][0], 1);
    wait_cycles(20);
    for (int t = 0; t < TAGS; t++)
      if (req[t].active && req[t].write && req[t].issued)
        slow_tags.push_back(t);
    if (slow_tags.size() != 16)
      fail($sformatf("%0d of 16 slow writes issued", slow_tags.size()));

    // Queue the held writes, then the reads of the other buckets
    write_latency_min = 4;
    write_latency_max = 8;
    dev_latency_min = 4;
    dev_latency_max = 8;
    for (int q = 0; q < 16; q++)
      send(bucket_lines[q % 4][q / 4][(q + 2) % 8][1], 1);
    for (int i = 0; i < 64; i++)
      for (int q = 0; q < 16; q++)
        send(bucket_lines[q % 4][q / 4][(q + 3 + i % 7) % 8][(i / 7) % 4], 0);

    // Expect every read issued while the slow writes are still outstanding
    while (waiting && waited < 1400) begin
      @(negedge clk);
      waited++;
      waiting = ha_queue.size() > 0 || lane_busy != 0;
      for (int t = 0; t < TAGS && !waiting; t++)
        if (req[t].active && !req[t].write && !req[t].issued)
          waiting = 1;
    end
    foreach (slow_tags[i])
      if (req[slow_tags[i]].done)
        fail($sformatf("slow write tag %0d completed before the reads had issued", slow_tags[i]));
    if (waiting)
      fail("reads still waiting behind the held writes after 1,400 cycles");
    else
      $display("[%0d] 1,024 reads issued past the held writes", cycle);
    wait_idle(completion_bound);
  endtask

  task automatic test_ordering();
    int sticky [4] = '{0, 0, 0, 0};
    bit [45:0] line_x;
    int read_tag;
    int first_write_done;
    power_up();
    configure(32, 4, 16, 16);
    wait_ready();
    write_latency_min = 40;
    write_latency_max = 40;

    // Read ahead of a stream of writes to its hash and its line
    $display("[%0d] read before writes of its hash and line", cycle);
    line_x = address_with_hash(0, 0, 5, 0);
    ha_single_lane = 1;
    send(line_x, 0);
    for (int i = 1; i <= 6; i++)
      send(address_with_hash(0, 0, 5, i), 1);
    send(line_x, 1, 0, 1);
    send(line_x, 1, 0, 1);
    while (ha_queue.size() > 0 || lane_busy != 0)
      @(negedge clk);
    read_tag = -1;
    for (int t = 0; t < TAGS; t++)
      if (req[t].active && !req[t].write && req[t].addr == line_x)
        read_tag = t;
    wait_cycles(30);
    if (read_tag < 0 || !req[read_tag].issued)
      fail("the read did not issue ahead of younger writes of its hash");
    wait_idle();
    ha_single_lane = 0;

    // Read after a write to its line, and writes to one line
    $display("[%0d] read after write, writes to one line", cycle);
    write_latency_min = 10;
    write_latency_max = 30;
    for (int i = 0; i < 4; i++) begin
      bit [45:0] line_y = address_for(i, i % WAYS, 77);
      send(line_y, 1);
      send(line_y, 0);
      send(line_y, 1);
      send(line_y, 1);
      send(line_y, 1);
      send(line_y, 0);
      send(address_with_hash(i, i % WAYS, int'(line_hash(line_y[39:0])), 3), 0);
    end
    wait_idle();

    // Random mix on a few lines
    $display("[%0d] random mix on few lines", cycle);
    write_latency_min = 2;
    write_latency_max = 30;
    dev_latency_min = 2;
    dev_latency_max = 30;
    rsp_gap_max = 3;
    random_traffic(600, 6, 50, 0);
    wait_idle();

    // Every port, way and bucket, with slow writes so that reads wait behind them
    $display("[%0d] shared lines over every port, way and hash bucket", cycle);
    write_latency_min = 20;
    write_latency_max = 70;
    dev_latency_min = 4;
    dev_latency_max = 30;
    rsp_gap_max = 0;
    ha_max_active = 96;

    // A request can wait at most for every other active request to be served one after another
    completion_bound = ha_max_active * (write_latency_max + 8);
    build_bucket_lines();
    bucket_traffic(2600, 50, 50);
    wait_idle(completion_bound);
    report_queue_use();

    // In every way, a read behind another read while a younger write of its own hash issues first,
    // then no more writes, so the read must go once the read ahead of it has gone
    $display("[%0d] read behind a read, younger write of its hash already issued", cycle);
    write_latency_min = 60;
    write_latency_max = 60;
    for (int q = 0; q < 16; q++) begin
      int p = q % 4;
      int w = q / 4;
      int first_hash = (q + 3) % 8;
      int second_hash = (q + 6) % 8;
      send(bucket_lines[p][w][first_hash][2], 1);
      send(bucket_lines[p][w][first_hash][2], 0);
      send(bucket_lines[p][w][second_hash][2], 0);
      send(bucket_lines[p][w][second_hash][3], 1);
    end
    wait_idle(completion_bound);

    // In every way, a read waits for an older write of its hash while younger writes of three other
    // hashes issue, one of them in the bucket that differs from the read's only in hash bit 2
    $display("[%0d] read held by an older write while younger writes of other hashes issue", cycle);
    for (int round = 0; round < 4; round++) begin
      for (int q = 0; q < 16; q++) begin
        int p = q % 4;
        int w = q / 4;
        int h = 4 + (q + round) % 4;
        send(bucket_lines[p][w][h][0], 1);
        send(bucket_lines[p][w][h][1], 0);
        send(bucket_lines[p][w][h - 4][0], 1);
        send(bucket_lines[p][w][(h + 1) % 4][0], 1);
        send(bucket_lines[p][w][4 + (h + 1) % 4][0], 1);
      end
      wait_idle(completion_bound);
    end

    // Write runs per bucket of port 0
    // Hold each write queue behind a slow write of the next bucket, so that the read reaches the head of its queue
    // with exactly 32 older writes of its bucket queued and none outstanding. Two runs per bucket put the count of
    // writes of the bucket on both sides of a multiple of 32. Lift the cap on active requests, because 96 would
    // hold the reads at the home agent until the slow writes complete.
    ha_max_active = TAGS;
    for (int run = 0; run < 16; run++) begin
      int h = run / 2;
      int blocker = (h + 1) % 8;
      $display("[%0d] port 0, bucket %0d: read behind 32 queued writes of its bucket, run %0d", cycle, h, run % 2);

      // Issue a slow write of the next bucket in every way
      write_latency_min = 600;
      write_latency_max = 600;
      for (int w = 0; w < WAYS; w++)
        send(bucket_lines[0][w][blocker][0], 1);
      wait_cycles(20);

      // Queue a second write of that bucket, 32 writes of the bucket and one read of its lines
      write_latency_min = 4;
      write_latency_max = 8;
      dev_latency_min = 4;
      dev_latency_max = 8;
      for (int w = 0; w < WAYS; w++)
        send(bucket_lines[0][w][blocker][1], 1);
      for (int i = 0; i < 32; i++)
        for (int w = 0; w < WAYS; w++)
          send(bucket_lines[0][w][h][i % 4], 1);
      for (int w = 0; w < WAYS; w++)
        send(bucket_lines[0][w][h][run % 4], 0);
      while (ha_queue.size() > 0 || lane_busy != 0)
        @(negedge clk);
      $display("[%0d] reads taken, %0d writes of bucket %0d still to issue in way 0", cycle, bucket_writes[0][0][h].size(), h);
      wait_idle(completion_bound);
    end
    for (int w = 0; w < WAYS; w++)
      $display("[%0d] port 0 way %0d: %0d reads and %0d writes queued in all", cycle, w, enqueued_reads[0][w], enqueued_writes[0][w]);
    reads_past_held_write();
    completion_bound = 0;
    check_status(sticky);
  endtask

  task automatic test_credits_limits();
    int sticky [4] = '{0, 0, 0, 0};
    bit [31:0] status;
    int issued_before;
    power_up();
    configure(32, 4, 16, 16, 3, 2);
    wait_ready();

    // Exhaust the credits of port 0
    $display("[%0d] credit exhaustion", cycle);
    crd_hold[0] = 1;
    for (int i = 0; i < 8; i++)
      send(address_for(0, i % WAYS, 200 + i), 0);
    for (int h = 0; h < 5; h++)
      send(address_with_hash(0, h % WAYS, h, 0), 1);
    wait_cycles(150);
    if (avail_req[0] != 0 || avail_rwd[0] != 0 || issue_count[0] != 5)
      fail($sformatf("port 0 issued %0d with 3 Req and 2 RwD credits", issue_count[0]));

    // Return single credits and expect the pick in the next cycle
    for (int i = 0; i < 3; i++) begin
      issued_before = issue_count[0];
      void'(crd_req_due[0].pop_front());
      crd_pulse_req[0] = 1;
      wait_cycles(6);
      if (issue_count[0] != issued_before + 1 || last_read_issue_edge[0] != crd_pulse_edge[0] + 1)
        fail($sformatf("Req credit taken at edge %0d, read issued at edge %0d", crd_pulse_edge[0], last_read_issue_edge[0]));
    end
    crd_hold[0] = 0;
    wait_idle();

    // Over-return of each kind
    $display("[%0d] credit over-return", cycle);
    ring_read(1, 8'h20, status);
    if (status[4:3] != 0)
      fail($sformatf("port 0 STATUS %h before any over-return", status));
    crd_pulse_req[0] = 1;
    wait_cycles(10);
    ring_read(1, 8'h20, status);
    if (status[4:3] != 2'b01)
      fail($sformatf("port 0 STATUS %h after a Req over-return", status));
    crd_pulse_rwd[0] = 1;
    wait_cycles(10);
    ring_read(1, 8'h20, status);
    if (status[4:3] != 2'b11)
      fail($sformatf("port 0 STATUS %h after an RwD over-return", status));
    sticky[0] = 3;

    // The pools must not have grown
    crd_hold[0] = 1;
    issued_before = issue_count[0];
    for (int i = 0; i < 6; i++)
      send(address_for(0, i % WAYS, 300 + i), 0);
    wait_cycles(120);
    if (issue_count[0] != issued_before + 3)
      fail($sformatf("port 0 issued %0d reads after the over-return, pool is 3", issue_count[0] - issued_before));
    crd_hold[0] = 0;
    wait_idle();

    // Completion with nothing outstanding on way 2
    $display("[%0d] completion beyond the outstanding count", cycle);
    spurious_tag = free_tags.pop_back();
    spurious_allowed = 1;
    spurious_port = 0;
    spurious_way = 2;
    spurious_pending = 1;
    wait_cycles(20);
    ring_read(1, 8'h20, status);
    if (status[8:5] != 4'b0100)
      fail($sformatf("port 0 STATUS %h after a completion on idle way 2", status));
    sticky[0] = 3 | (1 << (2 + 2));

    // DevLoad throttle on port 1 way 0
    $display("[%0d] DevLoad throttle", cycle);
    set_port(1, 8, 2, 32, 32, 1);
    dev_latency_min = 30;
    dev_latency_max = 30;
    devload_mode[1] = 3;
    for (int i = 0; i < 40; i++)
      send(address_for(1, 0, 400 + i), 0);
    wait_cycles(200);
    peak_outstanding[1][0] = 0;
    for (int i = 0; i < 4; i++)
      send(address_for(1, 1, 500 + i), 0);
    wait_cycles(100);
    if (peak_outstanding[1][0] != 2)
      fail($sformatf("way 0 reached %0d outstanding under severe load, limit minimum is 2", peak_outstanding[1][0]));
    for (int t = 0; t < TAGS; t++)
      if (req[t].active && req[t].issued && req[t].port == 1 && req[t].way == 1 && req[t].issue_edge - req[t].accept_edge > 8)
        fail($sformatf("way 1 read tag %0d waited %0d cycles behind a throttled way", t, req[t].issue_edge - req[t].accept_edge));
    devload_mode[1] = 0;
    peak_outstanding[1][0] = 0;
    for (int i = 0; i < 20; i++)
      send(address_for(1, 0, 450 + i), 0);
    wait_cycles(300);
    if (peak_outstanding[1][0] != 8)
      fail($sformatf("way 0 reached %0d outstanding under light load, limit maximum is 8", peak_outstanding[1][0]));
    devload_mode[1] = 2;
    for (int i = 0; i < 40; i++)
      send(address_for(1, 0, 600 + i), 0);
    wait_cycles(200);
    devload_mode[1] = 4;
    wait_idle();

    // Throttle every way of port 0 down to its minimum, then raise it again with light load
    for (int w = 0; w < WAYS; w++) begin
      string overload = w % 2 == 0 ? "severe" : "moderate";
      $display("[%0d] DevLoad throttle on port 0 way %0d, %s load then light load", cycle, w, overload);
      set_port(0, 8, 2, 3, 2, 1);
      dev_latency_min = 30;
      dev_latency_max = 30;

      // Lower the limit to its minimum of 2
      devload_mode[0] = w % 2 == 0 ? 3 : 2;
      for (int i = 0; i < 16; i++)
        send(address_for(0, w, 1000 + 100 * w + i), 0);
      wait_idle();
      if (limit_now[0][w] != 2)
        fail($sformatf("bench limit of port 0 way %0d is %0d after the overload, expected the minimum 2", w, limit_now[0][w]));
      peak_outstanding[0][w] = 0;
      for (int i = 0; i < 6; i++)
        send(address_for(0, w, 1020 + 100 * w + i), 0);
      wait_idle();
      if (peak_outstanding[0][w] != 2)
        fail($sformatf("port 0 way %0d reached %0d outstanding at the throttled minimum of 2", w, peak_outstanding[0][w]));

      // Light load must raise the limit one step per completion back to the maximum of 8
      devload_mode[0] = 0;
      peak_outstanding[0][w] = 0;
      for (int i = 0; i < 30; i++)
        send(address_for(0, w, 1040 + 100 * w + i), 0);
      wait_idle();
      if (peak_outstanding[0][w] != 8)
        fail($sformatf("port 0 way %0d reached %0d outstanding under light load, limit maximum is 8", w, peak_outstanding[0][w]));
    end
    devload_mode[0] = 1;
    read_held_by_write_load();
    check_status(sticky);
  endtask

  // Return one Req credit to port p in time for a read to issue at edge issue_edge
  task automatic credit_for_edge(int p, int issue_edge);
    while (cycle < issue_edge - 3)
      @(negedge clk);
    if (cycle != issue_edge - 3)
      fail($sformatf("Req credit for edge %0d sent too late", issue_edge));
    void'(crd_req_due[p].pop_front());
    crd_pulse_req[p] = 1;
  endtask

  function automatic int unissued_reads(int p);
    int count = 0;
    for (int t = 0; t < TAGS; t++)
      if (req[t].active && req[t].taken && !req[t].write && !req[t].issued && !req[t].exp_error0 && int'(req[t].exp_port0) == p)
        count++;
    return count;
  endfunction

  function automatic int tag_of(bit [45:0] address, bit write);
    for (int t = 0; t < TAGS; t++)
      if (req[t].active && req[t].taken && req[t].addr == address && req[t].write == write)
        return t;
    return -1;
  endfunction

  // Port 2 way 2: read R of hash 1 waits behind eight reads that issue back to back, after a younger
  // write of its hash has issued. The next write of the way arrives during the run, at a different
  // edge in each trial, and the Req pool is empty for one edge after the run. At the edge E at which
  // one more Req credit is usable, R is the oldest head, and a younger read of way 3 waits as well.
  task automatic read_held_by_write_load();
    int p = 2;
    int ahead = 8;
    $display("[%0d] port 2: read behind a run of reads, a younger write of its hash issued, the next write arriving", cycle);
    build_bucket_lines();
    write_latency_min = 10;
    write_latency_max = 20;
    dev_latency_min = 10;
    dev_latency_max = 20;

    // Take every Req credit of port 2 and return them one at a time from here on
    req_credit_hold[p] = 1;
    for (int i = 0; i < 16; i++)
      send(address_for(p, 0, 1500 + i), 0);
    wait_idle();
    if (avail_req[p] != 0)
      fail($sformatf("port %0d holds %0d Req credits after 16 reads", p, avail_req[p]));

    for (int trial = 0; trial < 8; trial++) begin
      int read_tag;
      int other_tag;
      int write_tag;
      int first_edge;
      int last_edge;
      int credit_edge;
      int count;

      // Queue the run, R, the younger write of hash 1 and four reads behind R
      for (int i = 0; i < ahead; i++)
        send(address_for(p, 2, 1700 + 20 * trial + i), 0);
      send(bucket_lines[p][2][1][0], 0);
      send(bucket_lines[p][2][1][1], 1);
      for (int h = 4; h < 8; h++)
        send(bucket_lines[p][2][h][trial % 4], 0);
      while (ha_queue.size() > 0 || lane_busy != 0)
        @(negedge clk);
      read_tag = tag_of(bucket_lines[p][2][1][0], 0);
      wait_cycles(60);
      if (tag_of(bucket_lines[p][2][1][1], 1) >= 0)
        fail($sformatf("trial %0d: the younger write of hash 1 has not completed", trial));

      // Release the run one credit per edge, send the next write during it and the way 3 read near its end
      first_edge = cycle + 6;
      last_edge = first_edge + ahead - 1;
      credit_edge = last_edge + 2;
      fork
        begin
          for (int i = 0; i < ahead; i++)
            credit_for_edge(p, first_edge + i);
          credit_for_edge(p, credit_edge);
        end
        begin
          while (cycle < first_edge - 6 + trial)
            @(negedge clk);
          send(bucket_lines[p][2][2][trial % 4], 1);
          while (cycle < last_edge - 7)
            @(negedge clk);
          send(address_for(p, 3, 1600 + trial), 0);
        end
      join
      wait_cycles(10);
      write_tag = tag_of(bucket_lines[p][2][2][trial % 4], 1);
      other_tag = tag_of(address_for(p, 3, 1600 + trial), 0);
      $display("[%0d] trial %0d: run issued by edge %0d, next write taken at edge %0d, credit usable at edge %0d, read tag %0d issued at %0d, way 3 read tag %0d at %0d",
               cycle, trial, last_edge, req[write_tag].accept_edge, credit_edge, read_tag, req[read_tag].issued ? req[read_tag].issue_edge : -1,
               other_tag, req[other_tag].issued ? req[other_tag].issue_edge : -1);

      // A write taken in time to be in its head buffer at E must not hold R, and a later one only for two edges
      if (req[write_tag].accept_edge + 8 <= credit_edge && !(req[read_tag].issued && req[read_tag].issue_edge == credit_edge))
        fail($sformatf("trial %0d: read tag %0d did not issue at edge %0d, when the Req credit was usable", trial, read_tag, credit_edge));
      if (req[read_tag].issued && req[read_tag].issue_edge > credit_edge + 2)
        fail($sformatf("trial %0d: read tag %0d issued at edge %0d, more than two edges after the Req credit", trial, read_tag, req[read_tag].issue_edge));

      // Let the rest issue
      count = unissued_reads(p);
      for (int i = 0; i < count; i++)
        credit_for_edge(p, cycle + 4);
      wait_idle();
      if (avail_req[p] != 0)
        fail($sformatf("port %0d holds %0d Req credits after trial %0d", p, avail_req[p], trial));
    end
    req_credit_hold[p] = 0;
    wait_idle();
  endtask

  // Wait until every active request has had its last response, and give the latest such edge
  task automatic wait_responses(int timeout, output int last);
    bit waiting = 1;
    for (int waited = 0; waiting && waited < timeout; waited++) begin
      @(negedge clk);
      waiting = 0;
      last = 0;
      for (int t = 0; t < TAGS; t++)
        if (req[t].active && !req[t].write) begin
          if (!req[t].done)
            waiting = 1;
          else if (req[t].done_edge > last)
            last = req[t].done_edge;
        end
    end
    if (waiting)
      fail($sformatf("reads still without their beat 1 after %0d cycles", timeout));
  endtask

  // Pairs of probe reads of one tag group on two ports. The second line's beat 1 is taken two edges
  // after the first's, so the first line has launched before the second is found, and each must reach
  // the completion output within 7 cycles. The first line sits in row 6 of block a - 1 of its group's
  // 16 blocks of 16 rows and the second in row 6 of block a, so that the sweep looks for the second
  // line from row 7 of the block below it.
  task automatic line_pairs();
    ha_single_lane = 1;
    for (int g = 0; g < 4; g++) begin
      $display("[%0d] line pairs in tag group %0d, blocks 0 to 15", cycle, g);
      for (int a = 1; a < 16; a++) begin
        int first_tag = 4 * (16 * (a - 1) + 6) + g;
        int second_tag = 4 * (16 * a + 6) + g;
        tag_wanted = first_tag;
        send(address_for(a % 4, g % WAYS, 8000 + 16 * g + a), 0, 1);
        while (!(req[first_tag].active && req[first_tag].taken))
          @(negedge clk);
        tag_wanted = second_tag;
        send(address_for((a + 1) % 4, g % WAYS, 8000 + 16 * g + a), 0, 1);
        while (!(req[second_tag].active && req[second_tag].taken))
          @(negedge clk);
        tag_wanted = -1;
        wait_idle();
        if (req[second_tag].done_edge != req[first_tag].done_edge + 2)
          fail($sformatf("line pair of tags %0d and %0d: beats 1 taken at edges %0d and %0d, not two edges apart", first_tag,
                         second_tag, req[first_tag].done_edge, req[second_tag].done_edge));
      end
    end
    ha_single_lane = 0;
  endtask

  task automatic test_cpl_stall();
    int sticky [4] = '{0, 0, 0, 0};
    power_up();
    configure(32, 4, 16, 16);
    wait_ready();
    dev_latency_min = 10;
    dev_latency_max = 10;
    line_pairs();
    cpl_ready_mode = 2;

    // Stall one line at each offset after its last beat
    for (int offset = 0; offset < 8; offset++) begin
      int t;
      stall_from = 0;
      stall_to = -1;
      send(address_for(offset % 4, 1, 900 + offset), 0);
      while (ha_queue.size() > 0 || lane_busy != 0)
        @(negedge clk);
      t = lane_tag[0];
      while (req[t].active && !req[t].done)
        @(negedge clk);
      stall_from = req[t].done_edge + 2 + offset;
      stall_to = stall_from + offset % 3;
      wait_idle();
    end

    // Four lines together, stalled at each offset
    $display("[%0d] four lines per stall", cycle);
    for (int offset = 0; offset < 8; offset++) begin
      stall_from = 0;
      stall_to = -1;
      for (int p = 0; p < 4; p++)
        send(address_for(p, 2, 950 + offset), 0);
      while (ha_queue.size() > 0 || lane_busy != 0)
        @(negedge clk);
      wait_cycles(12);
      stall_from = cycle + offset;
      stall_to = stall_from + 1 + offset % 4;
      wait_idle();
    end

    // Four lines of one tag group, so that lines of one group wait in the output stage. The group
    // gives a line every second cycle from 7 cycles after the last beat 1, and each stall of two to
    // five cycles starts at an offset from that beat.
    $display("[%0d] four lines of one tag group per stall", cycle);
    for (int offset = 0; offset < 32; offset++) begin
      int last_done;
      stall_from = 0;
      stall_to = -1;
      tag_group = offset % 4;
      for (int p = 0; p < 4; p++)
        send(address_for(p, 3, 970 + offset), 0);
      while (ha_queue.size() > 0 || lane_busy != 0)
        @(negedge clk);
      wait_responses(200, last_done);
      stall_from = last_done + 5 + offset % 8;
      stall_to = stall_from + 1 + (offset / 8) % 4;
      wait_idle();
    end
    tag_group = -1;

    // Random ready under load
    $display("[%0d] random ha_cpl_ready", cycle);
    cpl_ready_mode = 1;
    dev_latency_min = 4;
    dev_latency_max = 20;
    random_traffic(600, 50, 20, 4);
    wait_idle();
    cpl_ready_mode = 0;
    check_status(sticky);
  endtask

  // Queue beats 0 on port p in consecutive cycles from edge first, all of tag group 0 or alternating
  // between groups 0 and 1. Their tags belong to no request.
  function automatic void queue_flood(int p, int first, int count, bit alternate);
    int t;
    for (int k = 0; k < count; k++) begin
      t = alternate ? k % 2 : 0;
      while (req[t].active || flood_used[t])
        t += 4;
      flood_used[t] = 1;
      flood_edge[p].push_back(first + k);
      flood_tag[p].push_back(t);
    end
  endfunction

  task automatic expect_overflow(bit expected, string what);
    bit [31:0] status;
    ring_read(0, 8'h40, status);
    $display("[%0d] staging: node 0 STATUS %h after %s", cycle, status, what);
    if (status[3] != expected)
      fail($sformatf("node 0 STATUS staging overflow is %0d after %s, expected %0d", status[3], what, expected));
  endtask

  // Beats faster than the link-layer rules allow, to fill the staging FIFOs to a known depth. Each
  // flood ends before a FIFO of four beats can refuse a beat, except the last one, which a core
  // reset then clears.
  task automatic staging_floods();
    int first;
    int start_lines;
    int start_rsp;
    flood_used = '{default: 0};

    // Two ports, six beats each, at bank 0
    $display("[%0d] staging: ports 0 and 1 send six beats each to bank 0, one per cycle", cycle);
    first = cycle + 2;
    queue_flood(0, first, 6, 0);
    queue_flood(1, first, 6, 0);
    wait_cycles(30);
    expect_overflow(0, "six beats each from ports 0 and 1");

    // Three ports, fourteen beats in six cycles, at bank 0
    $display("[%0d] staging: port 2 sends six beats and ports 0 and 1 four each to bank 0, one per cycle", cycle);
    flood_used = '{default: 0};
    first = cycle + 2;
    queue_flood(2, first, 6, 0);
    queue_flood(0, first + 1, 4, 0);
    queue_flood(1, first + 1, 4, 0);
    wait_cycles(30);
    expect_overflow(0, "fourteen beats from ports 0 to 2");

    // Three ports, eleven beats, at bank 0. Served in turn within each class, no FIFO holds more than
    // three beats, whichever port the bank served last. A bank that kept serving ports 0 and 1 ahead
    // of port 2 would leave port 2 to refuse its fifth beat.
    $display("[%0d] staging: ports 0, 1 and 2 send two, four and five beats to bank 0, port 2 from a cycle later", cycle);
    flood_used = '{default: 0};
    first = cycle + 2;
    queue_flood(0, first, 2, 0);
    queue_flood(1, first, 4, 0);
    queue_flood(2, first + 1, 5, 0);
    wait_cycles(30);
    expect_overflow(0, "eleven beats from ports 0 to 2");

    // Lines of group 0 wait for the channel, then ports 2 and 3 meet at bank 0 as the lines leave
    $display("[%0d] staging: eight lines of group 0 held, then ports 2 and 3 send beats to banks 0 and 2", cycle);
    flood_used = '{default: 0};
    start_lines = lines_out;
    start_rsp = rsp_count[0];
    tag_group = 0;
    stall_from = cycle + 1;
    stall_to = cycle + 100000;
    cpl_ready_mode = 2;
    for (int i = 0; i < 8; i++)
      send(address_for(0, i % WAYS, 900 + i), 0);
    wait_cycles(150);
    if (rsp_count[0] - start_rsp != 16)
      fail($sformatf("port 0 gave %0d of 16 beats before the channel opened", rsp_count[0] - start_rsp));
    stall_to = cycle;
    queue_flood(2, cycle + 3, 8, 1);
    queue_flood(3, cycle + 3, 8, 1);
    wait_idle();
    cpl_ready_mode = 0;
    tag_group = -1;
    if (lines_out - start_lines != 8)
      fail($sformatf("%0d of 8 held lines of group 0 arrived", lines_out - start_lines));
    expect_overflow(0, "beats of ports 2 and 3 at banks 0 and 2");

    // Seven beats each from two ports must overflow
    $display("[%0d] staging: ports 0 and 1 send seven beats each to bank 0, one per cycle", cycle);
    flood_used = '{default: 0};
    first = cycle + 2;
    queue_flood(0, first, 7, 0);
    queue_flood(1, first, 7, 0);
    wait_cycles(30);
    expect_overflow(1, "seven beats each from ports 0 and 1");
  endtask

  function automatic int unissued(int p, bit write);
    int count = 0;
    for (int t = 0; t < TAGS; t++)
      if (req[t].active && req[t].taken && req[t].write == write && !req[t].issued && !req[t].exp_error0 && int'(req[t].exp_port0) == p)
        count++;
    return count;
  endfunction

  // Load pools of 255 Req and 255 RwD credits on every port through a core reset, hold every credit
  // return, and send 256 reads and 256 writes to each port. Each port must issue exactly 255 of each
  // kind, and the pick check fails a port that stops while the bench still counts a credit. Reads use
  // buckets 0 to 3 and writes buckets 4 to 7, so that no read waits for a write.
  task automatic deep_pools();
    bit [45:0] messages [$];
    bit [45:0] served [$];
    int        issued_before [4];
    int        quiet = 0;
    int        last_total = -1;
    $display("[%0d] pools of 255 Req and 255 RwD credits on every port", cycle);
    build_bucket_lines();
    for (int p = 0; p < 4; p++) begin
      messages.push_back(ring_message(1 + p, 1, 8'h10, 32'hffff));
      messages.push_back(ring_message(1 + p, 2, 0, 32'h0));
    end
    ring_exchange(messages, served);
    for (int p = 0; p < 4; p++)
      wait_commit_done(1 + p);
    core_reset(16);
    wait_cycles(3);
    wait_ready();

    // Hold the returns and send both kinds to every port
    crd_hold = 4'hf;
    for (int p = 0; p < 4; p++)
      issued_before[p] = issue_count[p];
    for (int i = 0; i < 256; i++)
      for (int p = 0; p < 4; p++) begin
        int w = i % WAYS;
        int h = (i / WAYS) % 4;
        int line = (i / (4 * WAYS)) % 4;
        send(bucket_lines[p][w][h][line], 0);
        send(bucket_lines[p][w][4 + h][line], 1);
      end

    // Wait until no port has issued for 100 cycles
    for (int waited = 0; waited < 5000 && quiet < 100; waited++) begin
      int total = 0;
      @(negedge clk);
      for (int p = 0; p < 4; p++)
        total += issue_count[p];
      quiet = total == last_total ? quiet + 1 : 0;
      last_total = total;
    end
    for (int p = 0; p < 4; p++) begin
      $display("[%0d] port %0d issued %0d requests with the returns held, %0d reads and %0d writes left", cycle, p,
               issue_count[p] - issued_before[p], unissued(p, 0), unissued(p, 1));
      if (unissued(p, 0) != 1 || unissued(p, 1) != 1)
        fail($sformatf("port %0d left %0d reads and %0d writes of 256 each with pools of 255", p, unissued(p, 0), unissued(p, 1)));
    end
    crd_hold = 0;
    wait_idle();

    // Expect no over-return, since no port got back more credits than it used
    for (int p = 0; p < 4; p++) begin
      bit [31:0] status;
      ring_read(1 + p, 8'h20, status);
      if (status[4:3] != 0)
        fail($sformatf("port %0d STATUS %h reports a credit over-return with pools of 255", p, status));
    end
  endtask

  task automatic test_core_reset();
    int sticky [4] = '{0, 0, 0, 0};
    int issued_before;
    power_up();
    configure(32, 4, 16, 16);
    wait_ready();

    // Core reset in mid-traffic, then an access at the first ready cycle
    $display("[%0d] core reset in mid-traffic", cycle);
    random_traffic(300, 40, 40, 4);
    wait_cycles(200);
    core_reset(16);
    wait_cycles(3);
    send(address_for(1, 2, 5), 0, 1);
    send(address_for(2, 3, 6), 0);
    wait_ready();
    wait_idle();
    probes(4);
    random_traffic(200, 40, 40, 4);
    wait_idle();

    // A later commit with credits in use leaves the pools alone
    $display("[%0d] commit with credits in use", cycle);
    set_port(2, 32, 4, 4, 4, 0);
    core_reset(16);
    wait_cycles(3);
    wait_ready();
    crd_hold[2] = 1;
    issued_before = issue_count[2];
    for (int i = 0; i < 12; i++)
      send(address_for(2, i % WAYS, 700 + i), 0);
    wait_cycles(100);
    if (issue_count[2] != issued_before + 4)
      fail($sformatf("port 2 issued %0d reads with 4 Req credits", issue_count[2] - issued_before));
    set_port(2, 32, 4, 8, 8, 0);
    wait_cycles(100);
    if (issue_count[2] != issued_before + 4)
      fail($sformatf("port 2 issued %0d reads after a commit with credits in use", issue_count[2] - issued_before));
    crd_hold[2] = 0;
    wait_idle();

    // Staging overflow, then a core reset that clears it
    staging_floods();

    // Core reset alone reloads the committed CREDIT_INIT of 8
    $display("[%0d] core reset reloads the committed values", cycle);
    core_reset(16);
    wait_cycles(3);
    wait_ready();
    expect_overflow(0, "a core reset");
    crd_hold[2] = 1;
    issued_before = issue_count[2];
    for (int i = 0; i < 12; i++)
      send(address_for(2, i % WAYS, 800 + i), 0);
    wait_cycles(100);
    if (issue_count[2] != issued_before + 8)
      fail($sformatf("port 2 issued %0d reads after reload, expected 8", issue_count[2] - issued_before));
    crd_hold[2] = 0;
    wait_idle();

    // A node with its committed flag clear waits for software
    $display("[%0d] core reset with port 3 uncommitted", cycle);
    ring_write(4, 8'h11, 32'h0);
    core_reset(16);
    wait_cycles(300);
    send(address_for(3, 1, 9), 0, 1);
    send(address_for(0, 1, 9), 0);
    ring_commit(4);
    wait_ready();
    wait_idle();
    random_traffic(200, 40, 40, 4);
    wait_idle();
    deep_pools();
    check_status(sticky);
  endtask

  // Probe set for the commit trials, decoded under both maps
  task automatic map_probes(output bit [1:0] agreed);
    trial_mode = 1;
    trial_agreed = 2'b11;
    for (int i = 0; i < 16; i++)
      send(46'(i * 4 + 3), 0, 0, 0, 2'b11);
    for (int i = 0; i < 4; i++)
      send({6'h00, 18'h00020, 22'(i * 1237)}, 0, 0, 0, 2'b11);
    wait_idle();
    trial_mode = 0;
    agreed = trial_agreed;
  endtask

  task automatic wait_not_busy(int node);
    bit [31:0] status;
    for (int i = 0; i < 50; i++) begin
      ring_read(node, node == 0 ? 8'h40 : 8'h20, status);
      if (!status[0])
        return;
    end
    fail($sformatf("node %0d stays busy", node));
  endtask

  // Send a read at the third ring edge after ring_rst_n rises, which must be served
  task automatic first_ring_read(int node, int address, output bit [31:0] data);
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_replies.delete();
    ring_in_valid <= 1;
    ring_in_data <= ring_message(node, 0, address, 32'h0);
    @(posedge ring_clk);
    ring_in_valid <= 0;
    repeat (10) @(posedge ring_clk);
    data = ring_replies.size() > 0 ? ring_replies[0][31:0] : 32'h0;
    if (ring_replies.size() != 1 || !ring_replies[0][45])
      fail($sformatf("the read of node %0d at the third ring edge after the ring reset was not served (%0d replies, first %h)",
                     node, ring_replies.size(), ring_replies.size() > 0 ? ring_replies[0] : 46'h0));
    else
      $display("[%0d] node %0d address %h reads %h at the third ring edge after the ring reset", cycle, node, address, data);
  endtask

  task automatic test_ring_reset();
    int sticky [4] = '{0, 0, 0, 0};
    bit [31:0] status;
    int old_variant;
    int new_variant;
    // Requests of a commit window may follow either map, so the bench cannot follow the queues here
    check_pick = 0;
    power_up();
    configure(32, 4, 16, 16);
    wait_ready();

    // Ring reset alone in mid-traffic
    $display("[%0d] ring reset in mid-traffic", cycle);
    random_traffic(400, 40, 40, 4);
    wait_cycles(150);
    ring_reset(8);

    // Message at the third ring edge after the rise
    first_ring_read(0, 8'h40, status);
    if (status[2:0] != 3'b100)
      fail($sformatf("node 0 STATUS %h after ring reset, expected map loaded and not committed", status));
    wait_idle();

    // Port STATUS read at the third ring edge after a ring reset, with a sticky bit set
    $display("[%0d] RwD credit over-return on port 0, ring reset, node 1 STATUS at the third ring edge", cycle);
    crd_pulse_rwd[0] = 1;
    wait_cycles(10);
    sticky[0] = 2;
    ring_reset(8);
    first_ring_read(1, 8'h20, status);
    if (status != 32'h14)
      fail($sformatf("node 1 STATUS reads %h at the third ring edge after a ring reset, expected 00000014", status));

    // Ring reset at each ring cycle of a map commit
    map_manual = 1;
    old_variant = 0;
    for (int offset = -4; offset < 14; offset++) begin
      bit [45:0] messages [$];
      bit [45:0] served [$];
      bit [1:0] agreed;
      new_variant = old_variant == 0 ? 2 : 0;
      build_map(0, old_variant);
      build_map(1, new_variant);
      build_map(2, new_variant);
      wait_not_busy(0);
      map_messages(2, messages);
      ring_exchange(messages, served);
      // Offsets -4 and -3 send no commit, with no reset and with a reset alone, so the map must stay
      // Offset -2 presents the commit while the ring is already in reset, so it must not be served
      if (offset == -3) begin
        ring_reset(8);
      end else if (offset == -2) begin
        fork
          ring_reset(8);
          begin
            repeat (4) @(posedge ring_clk);
            ring_in_valid <= 1;
            ring_in_data <= ring_message(0, 2, 0, 32'h0);
            @(posedge ring_clk);
            ring_in_valid <= 0;
          end
        join
      end else if (offset >= -1) begin
        @(posedge ring_clk);
        ring_in_valid <= 1;
        ring_in_data <= ring_message(0, 2, 0, 32'h0);
        @(posedge ring_clk);
        if (offset == -1) begin
          #0.5;
          ring_reset_now(8);
        end else begin
          ring_in_valid <= 0;
          repeat (offset) @(posedge ring_clk);
          ring_reset(8);
        end
      end
      repeat (20) @(posedge ring_clk);
      trial_agreed = 2'b11;
      map_probes(agreed);
      if (agreed == 0)
        fail($sformatf("ring reset %0d ring cycles into a commit left a mixed map", offset));
      $display("[%0d] ring reset %0d cycles into a commit: core has the %s map", cycle, offset,
               agreed == 2'b01 ? "old" : agreed == 2'b10 ? "new" : "either");
      if (agreed == 2'b10)
        old_variant = new_variant;
      if (offset <= -2 && agreed != 2'b01)
        fail($sformatf("the map changed with no commit served (trial %0d)", offset));
      if (offset == 13 && agreed != 2'b10)
        fail("a commit allowed to finish before the ring reset did not apply");
    end
    build_map(0, old_variant);
    build_map(1, old_variant);
    map_manual = 0;
    ring_commit(0);
    wait_commit_done(0);
    for (int n = 1; n < 5; n++) begin
      ring_commit(n);
      wait_commit_done(n);
    end
    random_traffic(200, 40, 40, 4);
    wait_idle();
    check_status(sticky);
  endtask

  task automatic test_map_commit();
    int sticky [4] = '{0, 0, 0, 0};
    bit [45:0] messages [$];
    bit [45:0] served [$];
    bit [45:0] lines [12];
    // Requests of a commit window may follow either map, so the bench cannot follow the queues here
    check_pick = 0;
    power_up();
    configure(32, 4, 16, 16);
    wait_ready();
    write_latency_min = 8;
    write_latency_max = 24;
    for (int i = 0; i < 12; i++)
      lines[i] = address_for(i % 4, (i / 4) % WAYS, 10 + i);

    // Write the new map during a write stream
    $display("[%0d] map write during a write stream", cycle);
    for (int i = 0; i < 300; i++)
      send(lines[i % 12], (i % 5) != 4);
    wait_cycles(40);
    map_manual = 1;
    build_map(1, 1);
    build_map(2, 1);
    map_messages(2, messages);
    ring_exchange(messages, served);

    // Commit it while the stream runs
    $display("[%0d] map commit during the stream", cycle);
    for (int i = 0; i < ha_queue.size(); i++)
      ha_queue[i].candidates = 2'b11;
    ready_low_cycles = 0;
    messages.delete();
    messages.push_back(ring_message(0, 2, 0, 32'h0));
    ring_exchange(messages, served);
    wait_commit_done(0);
    build_map(0, 1);
    for (int i = 0; i < ha_queue.size(); i++)
      ha_queue[i].candidates = 2'b01;
    map_manual = 0;
    $display("[%0d] lanes stalled %0d cycles during the commit", cycle, ready_low_cycles);
    if (ready_low_cycles == 0)
      fail("the lanes never stopped for the map commit");
    for (int i = 0; i < 300; i++)
      send(lines[i % 12], (i % 5) != 4);
    wait_idle();
    if (!map_switch_seen)
      fail("no request in the commit window took the new map");
    last_edge_writes();
    busy_map_write();
    check_status(sticky);
  endtask

  // Send lines of range 1, whose one target names way 5 in this run's map
  task automatic send_range1(int count, int first);
    for (int i = 0; i < count; i++)
      send({6'h00, 18'h00020, 22'((first + i) * 613)}, i % 2);
  endtask

  // Send a node 0 write in the ring cycle right behind a node 0 commit. The write must pass
  // unserved and change nothing, so range 1 stays a decode error until the write is sent again.
  task automatic busy_map_write();
    bit [45:0] commit_message = ring_message(0, 2, 0, 32'h0);
    bit [31:0] new_targets = {27'd0, 2'd2, 3'd1};
    bit [45:0] write_message = ring_message(0, 1, 8 * 1 + 3, new_targets);
    bit [31:0] old_targets = map_regs[0][8 * 1 + 3];
    bit [31:0] value;
    int        waited;
    $display("[%0d] node 0 write right behind a node 0 commit", cycle);
    wait_not_busy(0);

    // Drive the two messages on consecutive ring cycles
    ring_replies.delete();
    @(posedge ring_clk);
    ring_in_valid <= 1;
    ring_in_data <= commit_message;
    commit_sent[0] = 1;
    @(posedge ring_clk);
    ring_in_data <= write_message;
    @(posedge ring_clk);
    ring_in_valid <= 0;
    for (waited = 0; ring_replies.size() < 2 && waited < 20; waited++)
      @(posedge ring_clk);
    if (ring_replies.size() != 2) begin
      fail($sformatf("ring returned %0d of 2 messages of the busy write trial", ring_replies.size()));
      return;
    end
    if (ring_replies[0] != {1'b1, commit_message[44:0]})
      fail($sformatf("node 0 commit %h came back as %h", commit_message, ring_replies[0]));
    else
      ring_model(ring_replies[0]);
    if (ring_replies[1] != write_message)
      fail($sformatf("node 0 write %h sent behind its commit came back as %h, expected it unserved and unchanged",
                     write_message, ring_replies[1]));
    wait_commit_done(0);

    // Expect the refused write in neither the working copy nor the core map
    ring_read(0, 8 * 1 + 3, value);
    if (value != old_targets)
      fail($sformatf("node 0 TARGETS_A of range 1 reads %h after a write refused as busy, expected %h", value, old_targets));
    send_range1(8, 0);
    wait_idle();

    // Send the write again while the node is idle, commit it, and expect range 1 on port 2 way 1
    $display("[%0d] the same write with the node idle, then a commit", cycle);
    ring_write(0, 8 * 1 + 3, new_targets);
    ring_commit(0);
    wait_commit_done(0);
    if (map_regs[0][8 * 1 + 3] != new_targets)
      fail("the bench map did not take the node 0 write");
    send_range1(8, 100);
    wait_idle();
  endtask

  // Send a lone write so that it is taken at the last ready edge before the lanes close for a node 0
  // commit, with a read of its line queued behind it. The new map moves the line to another port and
  // way, so the read must not issue there before the write has completed at the old one. Odd trials
  // give the write to lane 1 with lane 0 idle, because the home agent's queue always fills lane 0
  // first and decoder 1 would then never hold the write alone.
  task automatic last_edge_writes();
    bit [45:0] commit_message = ring_message(0, 2, 0, 32'h0);
    bit [45:0] line = address_for(1, 2, 40);
    pending_t  write_item = '{addr: line, write: 1, probe: 0, force_order: 0, candidates: 2'b11};
    int saved_min = write_latency_min;
    int saved_max = write_latency_max;
    int old_variant = 1;
    int new_variant;
    int send_step = 30;
    int hits [2] = '{0, 0};
    int trial;
    string outcome;
    $display("[%0d] lone writes at the last ready edge before a drain", cycle);
    map_manual = 1;
    write_latency_min = 40;
    write_latency_max = 60;
    for (trial = 0; trial < 40 && (hits[0] < 2 || hits[1] < 2); trial++) begin
      bit [45:0] messages [$];
      bit [45:0] served [$];
      int step = 0;
      int close_step = -1;
      int lane = trial % 2;
      int write_lane = -1;
      int write_tag = -1;
      int read_tag = -1;
      int waited;
      bit hit = 0;

      // Load the other map into the working copy
      new_variant = 1 - old_variant;
      build_map(0, old_variant);
      build_map(1, new_variant);
      build_map(2, new_variant);
      wait_not_busy(0);
      map_messages(2, messages);
      ring_exchange(messages, served);

      // Commit it and count clk cycles from the ring edge of the commit message
      ring_replies.delete();
      @(posedge ring_clk);
      ring_in_valid <= 1;
      ring_in_data <= commit_message;
      fork
        begin
          @(posedge ring_clk);
          ring_in_valid <= 0;
        end
        while (read_tag < 0 && step < 400) begin
          @(negedge clk);
          step++;
          if (step == send_step) begin
            if (lane == 1) begin
              lane1_item = write_item;
              lane1_alone = 1;
            end else begin
              send(line, 1, 0, 0, 2'b11);
            end
            send(line, 0, 0, 0, 2'b11);
          end

          // Expect the old map for a request taken before the lanes closed and the new map after
          for (int t = 0; t < TAGS; t++)
            if (req[t].active && req[t].taken && req[t].accept_edge == cycle) begin
              req[t].candidates = close_step < 0 ? 2'b01 : 2'b10;
              if (req[t].addr == line && req[t].write) begin
                write_tag = t;
                write_lane = lane_tag[1] == t ? 1 : 0;
                hit = close_step < 0 && lane_ready !== 2'b11;
              end else if (req[t].addr == line) begin
                read_tag = t;
              end
            end
          if (close_step < 0 && lane_ready !== 2'b11)
            close_step = step;
        end
      join

      // Check the commit reply, then let the write and the read complete
      for (waited = 0; ring_replies.size() < 1 && waited < 40; waited++)
        @(posedge ring_clk);
      if (ring_replies.size() < 1 || ring_replies[0] != {1'b1, commit_message[44:0]})
        fail($sformatf("node 0 commit of drain trial %0d was not served", trial));
      else
        ring_model(ring_replies[0]);
      if (write_tag < 0 || read_tag < 0)
        fail($sformatf("drain trial %0d: the write and read were not both taken within 400 cycles of the commit", trial));
      wait_idle();
      wait_commit_done(0);
      build_map(0, new_variant);
      old_variant = new_variant;
      if (hit && write_lane != lane)
        fail($sformatf("drain trial %0d: the write took lane %0d instead of lane %0d", trial, write_lane, lane));
      else if (hit)
        hits[lane]++;
      outcome = hit ? "at the last ready edge" : write_tag >= 0 && req[write_tag].candidates == 2'b10 ? "after the drain" : "too early";
      $display("[%0d] drain trial %0d: write sent on lane %0d at step %0d, lanes closed at step %0d, write taken %s", cycle, trial,
               lane, send_step, close_step, outcome);
      if (hit)
        $display("[%0d] drain trial %0d: write taken at edge %0d and completed at edge %0d, read issued at edge %0d", cycle, trial,
                 req[write_tag].accept_edge, req[write_tag].done_edge, req[read_tag].issue_edge);

      // Move the next write by one edge towards the last ready edge
      if (outcome == "too early")
        send_step++;
      else if (outcome == "after the drain")
        send_step = close_step > 2 && close_step - 2 < send_step ? close_step - 2 : send_step - 1;
    end
    if (hits[0] < 2 || hits[1] < 2)
      fail($sformatf("%0d trials on lane 0 and %0d on lane 1 took the write at the last ready edge in %0d, 2 needed on each", hits[0],
                     hits[1], trial));
    write_latency_min = saved_min;
    write_latency_max = saved_max;
    map_manual = 0;
  endtask

  task automatic test_both_resets();
    int sticky [4] = '{0, 0, 0, 0};
    int start;
    power_up();
    configure(32, 4, 16, 16);
    wait_ready();

    // Reach a random state, then reset both domains together
    start = random_range(50, 600);
    $display("[%0d] both resets after %0d cycles of traffic", cycle, start);
    random_traffic(500, 40, 40, 4);
    wait_cycles(start);
    // Odd seeds cut a port commit short
    if (seed % 2 == 1) begin
      @(posedge ring_clk);
      ring_in_valid <= 1;
      ring_in_data <= ring_message(1 + seed % 4, 2, 0, 32'h0);
      @(posedge ring_clk);
      ring_in_valid <= 0;
      repeat (random_range(0, 8)) @(posedge ring_clk);
    end
    fork
      core_reset(16, 0);
      ring_reset(8);
    join
    wait_cycles(300);
    if (lane_ready !== 2'b00)
      fail("ha_req ready high after both resets with no commit");

    // Software commits the working registers again
    $display("[%0d] commit after both resets", cycle);
    send(address_for(3, 0, 15), 0, 1);
    commit_all();
    wait_ready();
    wait_idle();
    probes(4);
    random_traffic(300, 40, 40, 4);
    wait_idle();
    check_status(sticky);
  endtask

  // Send one request alone to port p, way w and expect it on the link layer within 400 cycles
  task automatic lone_request(int p, int w, int index, bit write);
    int t;
    send(address_for(p, w, index), write, 1);
    while (ha_queue.size() > 0 || lane_busy != 0)
      @(negedge clk);
    t = lane_tag[0];
    for (int waited = 0; waited < 400 && !req[t].issued; waited++)
      @(negedge clk);
    if (!req[t].issued) begin
      fail($sformatf("%s tag %0d to port %0d way %0d not issued 400 cycles after it was taken", write ? "write" : "read", t, p, w));
      return;
    end
    $display("[%0d] %s tag %0d to port %0d way %0d issued %0d cycles after it was taken", cycle, write ? "write" : "read", t, p, w,
             req[t].issue_edge - req[t].accept_edge);
    wait_idle();
  endtask

  // Ways 4 and 5 of every port, which range 2 of the map reaches, in a bench built with WAYS = 6
  task automatic test_six_ways();
    int sticky [4] = '{0, 0, 0, 0};
    int port_order [4] = '{2, 0, 1, 3};
    bit [31:0] value;
    power_up();
    if (WAYS != 6) begin
      fail($sformatf("six_ways needs the bench built with WAYS = 6 (-GWAYS=6), this build has WAYS = %0d", WAYS));
      return;
    end
    configure(63, 8, 64, 64);
    wait_ready();

    // Limit registers of ways 4 and 5, then one read and one write alone to each, port 2 first
    foreach (port_order[i]) begin
      int p = port_order[i];
      $display("[%0d] port %0d: WAY_LIMIT of ways 4 and 5, and lone requests to them", cycle, p);
      for (int w = 4; w < WAYS; w++) begin
        bit [45:0] messages [$];
        bit [45:0] served [$];
        messages.push_back(ring_message(1 + p, 1, w, 32'h3f));
        ring_exchange(messages, served);
        if (served.size() != 1)
          fail($sformatf("write of node %0d WAY_LIMIT %0d not served", 1 + p, w));
        ring_read(1 + p, w, value);
        if (value != 32'h3f)
          fail($sformatf("node %0d WAY_LIMIT %0d reads %h after a write of 0000003f", 1 + p, w, value));
      end
      ring_commit(1 + p);
      wait_commit_done(1 + p);
      for (int w = 4; w < WAYS; w++) begin
        lone_request(p, w, 4000 + 8 * p + w, 0);
        lone_request(p, w, 4100 + 8 * p + w, 1);
      end
    end

    // Traffic over all 24 ways, then a burst into each upper way
    $display("[%0d] random traffic over every port and way", cycle);
    random_traffic(600, 40, 40, 4);
    wait_idle();
    $display("[%0d] 24 reads and 8 writes to each of ways 4 and 5 of every port", cycle);
    for (int i = 0; i < 32; i++)
      for (int p = 0; p < 4; p++)
        for (int w = 4; w < WAYS; w++)
          send(address_for(p, w, 4200 + i), i % 4 == 3);
    wait_idle();
    check_status(sticky);
  endtask

  // Main sequence
  bit started;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = default_seed();
    #0;
    void'($urandom(seed));
    cycle_limit = 30000;
    check_pick = 1;
    dev_latency_min = 6;
    dev_latency_max = 24;
    write_latency_min = 6;
    write_latency_max = 24;
    crd_delay_min = 1;
    crd_delay_max = 3;
    ha_max_active = TAGS;
    devload_mode = '{1, 1, 1, 1};
    newest_old_age = -1;
    oldest_new_age = -1;
    tag_group = -1;
    tag_wanted = -1;
    spurious_tag = -1;
    cpl_ready = 1;
    for (int p = 0; p < 4; p++) begin
      beat1_tag[p] = -1;
      for (int w = 0; w < WAYS; w++) begin
        limit_max[p][w] = 0;
        limit_now[p][w] = 0;
        limit_prev[p][w] = 0;
      end
    end
    $display("[0] test %s, seed %0d, clk %0.3f ns, ring phase %0.2f ns", test_name, seed, period_ns, ring_phase_ns);

    started = 1;
    if (test_name != "basic" && test_name != "decode" && test_name != "issue_one_way" && test_name != "issue_all_ways" && test_name != "workload" && test_name != "ordering" && test_name != "credits_limits" && test_name != "cpl_stall" && test_name != "core_reset" && test_name != "ring_reset" && test_name != "map_commit" && test_name != "both_resets" && test_name != "one_group" && test_name != "six_ways") begin
      fail({"unknown test ", test_name});
      finish_run();
    end
  end

  task automatic finish_run();
    print_figures();
    $display("[%0d] %0d completions, %0d lines", cycle, completions_out, lines_out);
    if (errors == 0 && completions_out > 0)
      $display("BENCH PASS");
    else begin
      if (completions_out == 0)
        $display("BENCH FAIL: no completion seen");
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // One process per run keeps each generated function small
  initial begin
    wait (started);
    if (test_name == "basic") begin
      test_basic();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "decode") begin
      test_decode();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "issue_one_way") begin
      test_issue_one_way();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "issue_all_ways") begin
      test_issue_all_ways();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "credits_limits") begin
      test_credits_limits();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "cpl_stall") begin
      test_cpl_stall();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "map_commit") begin
      test_map_commit();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "both_resets") begin
      test_both_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "six_ways") begin
      test_six_ways();
      finish_run();
    end
  end

  // Run the workload sequence without its figure, at a seed that overflows a staging FIFO
  initial begin
    wait (started);
    if (test_name == "one_group") begin
      test_workload();
      finish_run();
    end
  end

endmodule
