// Self-checking top-level testbench of the Aquifer-TF track fitter.
module aquifer_tf_tb;

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         cand_valid;
  logic [231:0] cand_data;
  logic         trk_valid;
  logic [103:0] trk_data;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         scan_clk0;
  logic         scan_clk1;
  logic         scan_clk2;
  logic         scan_clk3;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  aquifer_tf dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .trk_valid  (trk_valid),
    .trk_data   (trk_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .scan_clk0  (scan_clk0),
    .scan_clk1  (scan_clk1),
    .scan_clk2  (scan_clk2),
    .scan_clk3  (scan_clk3),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // CONSTANTS
  localparam int          LATENCY       = 54;
  localparam int          SLOT_CYCLES   = 6;
  localparam int          MAX_LINES     = 16384;
  localparam int          MAX_WRITES    = 8192;
  localparam int          SOURCES       = 5;
  localparam int          WORKLOAD      = 0;
  localparam int          RANDOM        = 1;
  localparam int          CLOSE         = 2;
  localparam int          DEGENERATE    = 3;
  localparam int          UPDATE        = 4;
  localparam int          STRICT        = 0;   // whole track word against the model
  localparam int          LOOSE         = 1;   // tag, mask and timing only
  localparam int          DROP          = 2;   // no track expected
  localparam int          REG_TIMEOUT   = 400; // reg_clk cycles
  localparam int          HOLD_CYCLES   = 8;   // reg_clk cycles of reg_req after reg_ack
  localparam int          CAPTURE_EDGES = 3;   // core_clk edges from the request register to the capture
  localparam int          ACCESS_CYCLES = 11;  // table access, capture to acknowledge
  localparam int          SLOT_WAIT     = 4;   // of them waiting for a free macro cycle
  localparam int          QUIET_EDGES   = 40;  // core_clk edges after a candidate in which it can read a table
  localparam real         REG_PERIOD    = 50.0;
  localparam logic [15:0] ID            = 16'h4000;
  localparam logic [15:0] CTRL          = 16'h4001;
  localparam logic [15:0] DROPPED       = 16'h4002;
  localparam logic [15:0] BIST_CTRL     = 16'h4003;
  localparam logic [15:0] STATUS        = 16'h4004;
  localparam logic [15:0] BIST_RESULT   = 16'h4005;
  localparam logic [15:0] WIDTH         = 16'h4006;
  localparam logic [31:0] ID_VALUE      = 32'h4154_4601;
  localparam logic [31:0] ALL_MACROS    = 32'h0000_3FFF;

  // RUN STATE
  string       test_name = "";
  int          error_count = 0;
  real         core_period = 7.3;
  int unsigned core_edge = 0;       // rising edges of core_clk so far
  realtime     last_core_rise = 0.0;

  // TEST DATA
  logic [247:0] stim_mem [SOURCES*MAX_LINES];
  logic [107:0] expect_mem [SOURCES*MAX_LINES];
  int           stim_count [SOURCES];
  logic [47:0]  write_mem [2*MAX_WRITES];
  int           write_count [2];
  logic [31:0]  shadow [65536];     // table contents as last written
  bit           known [65536];      // written since power-up

  // EXPECTED TRACKS
  typedef struct packed {
    logic [103:0] track;
    logic [15:0]  tag_mask;         // {hit mask, tag} of the candidate word
    logic [31:0]  sample_edge;
    logic [15:0]  line;
    logic [2:0]   source;
    logic         loose;
  } expected_t;

  expected_t    expect_queue [$];
  bit           track_judge = 0;
  bit           hold_armed = 0;
  logic [103:0] hold_value = '0;
  int           hold_changes = 0;   // changes of trk_data without trk_valid
  int           tracks_received = 0;
  int           presented = 0;
  int unsigned  drop_edges [$];     // input edges of candidates sent to be dropped
  int           expected_drops = 0;
  int           latency_min = 0;
  int           latency_max = 0;
  bit           figure_window = 0;
  int           figure_tracks = 0;
  realtime      figure_first = 0.0;
  realtime      figure_last = 0.0;
  bit           accept_cut = 0;
  int unsigned  accept_cut_edge = 0;
  bit           traffic_stop = 0;

  // REGISTER MASTER STATE
  bit           reg_judge = 0;
  bit           reg_reset_active = 0;
  logic         ack_before = 0;
  logic         req_before = 0;
  logic [32:0]  answer_before = '0;
  realtime      ack_seen_time = 0.0;
  int unsigned  ack_core_edge = 0;
  int unsigned  req_core_edge = 0;
  realtime      core_release_time = 0.0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // reg_clk starts at an odd offset, and 50 / 7.3 is not an integer, so the
  // phase between the two clocks keeps moving through every run.
  initial begin
    reg_clk = 1'b0;
    #13.37;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // ACCESS TIME STATE
  bit          timed_open = 0;
  bit          timed_write = 0;
  logic [15:0] timed_address = '0;
  logic        timed_req_before = 0;
  int unsigned timed_load_edge = 0;
  int          timed_cycles = 0;
  int          timed_after = -1;      // reg_clk edges since the latest allowed acknowledge
  int          timed_free = 0;
  int          timed_waiting = 0;
  int unsigned last_candidate_edge = 0;
  realtime     last_reset_change = 0.0;

  always @(posedge core_clk) begin
    core_edge++;
    last_core_rise = $realtime;

    // A candidate near the access may hold its macro for up to four cycles.
    if (cand_valid === 1'b1) begin
      last_candidate_edge = core_edge;
      if (timed_open && timed_after < 0)
        timed_cycles = ACCESS_CYCLES;
    end
    if (timed_open && timed_after < 0 && core_edge >= timed_load_edge + CAPTURE_EDGES + timed_cycles)
      timed_after = 0;
  end

  // REPORTING
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns, %s: %s", $realtime, test_name, message);
    else if (error_count == 41)
      $display("ERROR further errors not printed");
  endfunction

  function automatic string track_text(input logic [103:0] track);
    return $sformatf("tag %02h mask %03h kappa %04h phi0 %04h z0 %04h cot %04h res2d %03h res3d %03h",
                     track[6:0], track[15:7], track[31:16], track[47:32], track[63:48], track[79:64],
                     track[91:80], track[103:92]);
  endfunction

  // The caller is held here, since the simulator still completes the time
  // step after $finish.
  task automatic finish_run();
    if (expect_queue.size() != 0)
      fail($sformatf("%0d expected tracks never left", expect_queue.size()));
    $display("access time: %0d table accesses timed with the macros free, %0d with candidates",
             timed_free, timed_waiting);
    if (test_name == "regs" && (timed_free == 0 || timed_waiting == 0))
      fail("the regs run timed no table access with the macros free or none with candidates");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL, %0d errors", error_count);
    $finish;
    forever @(posedge core_clk);
  endtask

  task automatic stop_on_error();
    if (error_count != 0)
      finish_run();
  endtask

  // FILES
  function automatic string source_name(input int source);
    case (source)
      WORKLOAD:   return "workload";
      RANDOM:     return "random";
      CLOSE:      return "close";
      DEGENERATE: return "degenerate";
      default:    return "update";
    endcase
  endfunction

  task automatic load_source(input int source);
    int base;
    string name;
    base = source * MAX_LINES;
    name = source_name(source);
    for (int i = 0; i < MAX_LINES; i++) begin
      stim_mem[base+i] = '0;
      expect_mem[base+i] = '1;
    end
    $readmemh({"tests/cases/", name, "_stim.hex"}, stim_mem, base);
    $readmemh({"tests/cases/", name, "_expect.hex"}, expect_mem, base);

    stim_count[source] = -1;
    for (int i = 0; i < MAX_LINES; i++) begin
      if (stim_mem[base+i] == '1) begin
        stim_count[source] = i;
        break;
      end
    end
    if (stim_count[source] <= 0) begin
      fail({"tests/cases/", name, "_stim.hex has no candidates or no end line"});
      finish_run();
    end

    for (int i = 0; i < stim_count[source]; i++) begin
      if (expect_mem[base+i][107:104] > 4'd1) begin
        fail($sformatf("tests/cases/%s_expect.hex has no valid line %0d", name, i));
        finish_run();
      end
    end
  endtask

  task automatic load_writes(input int index, input string name);
    int base;
    base = index * MAX_WRITES;
    for (int i = 0; i < MAX_WRITES; i++)
      write_mem[base+i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, write_mem, base);

    write_count[index] = -1;
    for (int i = 0; i < MAX_WRITES; i++) begin
      if (write_mem[base+i] == '1) begin
        write_count[index] = i;
        break;
      end
    end
    if (write_count[index] <= 0) begin
      fail({"tests/cases/", name, ".hex has no writes or no end line"});
      finish_run();
    end
  endtask

  // ADDRESS MAP
  function automatic logic [15:0] table_address(input int kind, input int number, input int half, input int entry);
    return {kind[3:0], number[2:0], half[0], entry[7:0]};
  endfunction

  // The 19 addressable table halves in a fixed order: LR 0-2, drift 0-4,
  // geometry 0-4 with both halves, arc.
  function automatic logic [15:0] half_address(input int index, input int entry);
    if (index < 3)
      return table_address(0, index, 0, entry);
    else if (index < 8)
      return table_address(1, index - 3, 0, entry);
    else if (index < 18)
      return table_address(2, (index - 8) / 2, (index - 8) % 2, entry);
    else
      return table_address(3, 0, 0, entry);
  endfunction

  function automatic int half_index(input logic [15:0] address);
    case (address[15:12])
      4'h0:    return int'(address[11:9]);
      4'h1:    return 3 + int'(address[11:9]);
      4'h2:    return 8 + 2 * int'(address[11:9]) + int'(address[8]);
      default: return 18;
    endcase
  endfunction

  function automatic logic [31:0] stored_value(input logic [15:0] address, input logic [31:0] data);
    return (address[15:12] == 4'h0) ? {16'h0000, data[15:0]} : data;
  endfunction

  function automatic logic [31:0] test_pattern(input logic [15:0] address, input int round);
    logic [31:0] value;
    value = {address ^ 16'hA5C3, ~address ^ 16'h3C96};
    return round[0] ? ~value : value;
  endfunction

  // Drift and geometry table of a superlayer: pairs (0,2) (4,6) (8) (1,3) (5,7).
  function automatic int pair_table(input int superlayer);
    case (superlayer)
      0, 2:    return 0;
      4, 6:    return 1;
      8:       return 2;
      1, 3:    return 3;
      default: return 4;
    endcase
  endfunction

  function automatic int pair_half(input int superlayer);
    return (superlayer == 2 || superlayer == 6 || superlayer == 3 || superlayer == 7) ? 1 : 0;
  endfunction

  function automatic int lr_table(input int superlayer);
    if (superlayer == 8)
      return 1;
    return superlayer[0] ? 2 : 0;
  endfunction

  // REFERENCE CHECKS
  // Degenerate fits, judged on every track from its own hit mask and
  // residual fields.
  function automatic void check_degenerate_rule(input logic [103:0] track, input string where);
    int axial;
    int stereo;
    axial = 0;
    stereo = 0;
    for (int s = 0; s < 9; s++) begin
      if (track[7+s]) begin
        if (s % 2 == 0)
          axial++;
        else
          stereo++;
      end
    end
    if ((axial < 2 || track[91:80] == 12'hFFF) && (track[31:16] != 0 || track[47:32] != 0 || track[91:80] != 12'hFFF))
      fail($sformatf("%s: degenerate circle (%0d axial hits) must give zero kappa and phi0 and res2d FFF: %s",
                     where, axial, track_text(track)));
    if ((axial < 2 || stereo < 2 || track[91:80] == 12'hFFF || track[103:92] == 12'hFFF)
        && (track[63:48] != 0 || track[79:64] != 0 || track[103:92] != 12'hFFF))
      fail($sformatf("%s: degenerate line fit (%0d axial, %0d stereo hits) must give zero z0 and cot and res3d FFF: %s",
                     where, axial, stereo, track_text(track)));
  endfunction

  // TRACK MONITOR
  function automatic void check_track();
    expected_t entry;
    int latency;
    string where;

    tracks_received++;
    hold_armed = 1'b1;
    hold_value = trk_data;
    if (figure_window) begin
      if (figure_tracks == 0)
        figure_first = $realtime;
      figure_last = $realtime;
      figure_tracks++;
    end

    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected track at edge %0d: %s", core_edge, track_text(trk_data)));
      return;
    end
    entry = expect_queue.pop_front();
    where = $sformatf("%s line %0d", source_name(int'(entry.source)), entry.line);

    latency = int'(core_edge - entry.sample_edge);
    if (latency_min == 0 || latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("%s: track %0d edges after its candidate (edge %0d), expected %0d",
                     where, latency, entry.sample_edge, LATENCY));
    if (accept_cut && entry.sample_edge > accept_cut_edge)
      fail($sformatf("%s: candidate at edge %0d was accepted after the enable cleared (edge %0d)",
                     where, entry.sample_edge, accept_cut_edge));

    if (trk_data[15:0] !== entry.tag_mask)
      fail($sformatf("%s: tag and mask %04h, candidate had %04h", where, trk_data[15:0], entry.tag_mask));
    check_degenerate_rule(trk_data, where);
    if (!entry.loose && trk_data !== entry.track)
      fail($sformatf("%s at edge %0d: track mismatch\n  expected %s\n  got      %s",
                     where, core_edge, track_text(entry.track), track_text(trk_data)));
  endfunction

  // Outputs change after the rising edge, so they are sampled on the falling one.
  always @(negedge core_clk) begin
    if (track_judge) begin
      if ($isunknown(trk_valid))
        fail("trk_valid is unknown");
      else if (trk_valid)
        check_track();
      else if (hold_armed && trk_data !== hold_value) begin
        fail($sformatf("trk_data changed at edge %0d while trk_valid was low: %h to %h", core_edge, hold_value,
                       trk_data));
        hold_changes++;
        hold_value = trk_data;
      end
    end
  end

  // REGISTER PORT PROTOCOL
  // Sampled on the rising edge, before the design updates reg_ack, so each
  // change of reg_ack is judged against the request that the design saw.
  always @(posedge reg_clk) begin
    if (reg_judge && !reg_reset_active) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      else if (reg_ack && !ack_before && !req_before)
        fail("reg_ack rose without a request");
      else if (!reg_ack && ack_before && req_before)
        fail("reg_ack fell while reg_req was held");
      else if (!reg_ack && !ack_before && {reg_err, reg_rdata} !== answer_before)
        fail($sformatf("reg_err and reg_rdata changed while reg_ack was low: %h to %h",
                       answer_before, {reg_err, reg_rdata}));
    end
    ack_before = reg_ack;
    req_before = reg_req;
    answer_before = {reg_err, reg_rdata};
  end

  // TABLE ACCESS TIME
  // The request register loads at the first reg_clk edge with reg_req high, the core captures
  // the access at the third core_clk edge after that, and its acknowledge may come at most
  // ACCESS_CYCLES later, or ACCESS_CYCLES - SLOT_WAIT when no candidate reads the tables. reg_ack
  // follows at the third reg_clk edge after the acknowledge, so it must be seen at the fourth.
  // Accesses within ten reg_clk cycles of a reset are not timed.
  always @(posedge core_rst_n or negedge core_rst_n or posedge reg_rst_n or negedge reg_rst_n) begin
    last_reset_change = $realtime;
    timed_open = 1'b0;
  end

  always @(posedge reg_clk) begin
    string access_kind;
    access_kind = timed_write ? "write" : "read";
    if (timed_open) begin
      if (reg_ack === 1'b1) begin
        timed_open = 1'b0;
        if (timed_cycles == ACCESS_CYCLES)
          timed_waiting++;
        else
          timed_free++;
      end else if (reg_req !== 1'b1) begin
        timed_open = 1'b0;
      end else if (timed_after >= 3) begin
        fail($sformatf("reg_ack of the %s of %04h later than %0d core cycles after the capture",
                       access_kind, timed_address, timed_cycles));
        timed_open = 1'b0;
      end else if (timed_after >= 0) begin
        timed_after++;
      end
    end else if (reg_judge && reg_req === 1'b1 && timed_req_before !== 1'b1 && reg_ack === 1'b0
                 && reg_addr[15:12] < 4'h4 && core_rst_n === 1'b1 && reg_rst_n === 1'b1
                 && $realtime - last_reset_change > 10 * REG_PERIOD) begin
      timed_open = 1'b1;
      timed_write = reg_we;
      timed_address = reg_addr;
      timed_load_edge = core_edge;
      timed_after = -1;
      timed_cycles = (int'(core_edge) - int'(last_candidate_edge) > QUIET_EDGES) ? ACCESS_CYCLES - SLOT_WAIT
                                                                            : ACCESS_CYCLES;
    end
    timed_req_before = reg_req;
  end

  // REGISTER MASTER
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err, input bit start_now = 1'b0,
                            input int hold = 0);
    int waited;
    if (!start_now)
      @(negedge reg_clk);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    req_core_edge = core_edge;

    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %04h", write ? "write" : "read", address));
        reg_req = 1'b0;
        rdata = 'x;
        err = 1'b1;
        return;
      end
    end
    ack_seen_time = $realtime;
    ack_core_edge = core_edge;
    rdata = reg_rdata;
    err = reg_err;

    // The master may keep the request up after reg_ack, and the answer must hold until it drops.
    for (int n = 0; n < hold; n++) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1 || reg_err !== err || (!write && reg_rdata !== rdata)) begin
        fail($sformatf("request for %04h held %0d reg_clk cycles after reg_ack: ack %b err %b rdata %08h, was err %b rdata %08h",
                       address, n + 1, reg_ack, reg_err, reg_rdata, err, rdata));
        break;
      end
    end

    reg_req = 1'b0;
    reg_addr = ~address;
    reg_wdata = ~data;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after the request for %04h", address));
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic err;
    reg_access(1'b1, address, data, rdata, err);
    if (err !== 1'b0)
      fail($sformatf("write of %08h to %04h gave reg_err", data, address));
    else if (address[15:12] < 4'h4) begin
      shadow[address] = stored_value(address, data);
      known[address] = 1'b1;
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic err;
    reg_access(1'b0, address, 32'h0, data, err);
    if (err !== 1'b0)
      fail($sformatf("read of %04h gave reg_err", address));
  endtask

  // The cases are generated for one datapath width, which WIDTH must report.
  logic [31:0] case_width [1];

  task automatic load_width();
    case_width[0] = '1;
    $readmemh("tests/cases/width.hex", case_width);
    if (case_width[0] == '1) begin
      fail("tests/cases/width.hex is missing");
      finish_run();
    end
  endtask

  task automatic reg_read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read of %04h gave %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic reg_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    logic err;
    reg_access(write, address, data, rdata, err);
    if (err !== 1'b1)
      fail($sformatf("%s: %s of %04h gave no reg_err", what, write ? "write" : "read", address));
  endtask

  task automatic load_tables(input int index);
    for (int i = 0; i < write_count[index]; i++)
      reg_write(write_mem[index*MAX_WRITES+i][47:32], write_mem[index*MAX_WRITES+i][31:0]);
    stop_on_error();
  endtask

  task automatic set_enable(input bit enable);
    reg_write(CTRL, {31'h0, enable});
  endtask

  task automatic clear_dropped();
    reg_write(DROPPED, 32'h0);
    presented = 0;
    expected_drops = 0;
    tracks_received = 0;
  endtask

  task automatic check_dropped(input int expected, input string what);
    int saturated;
    saturated = (expected > 65535) ? 65535 : expected;
    reg_read_check(DROPPED, saturated, {what, ", DROPPED"});
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS, status);
  endtask

  task automatic wait_bist_done(output logic [31:0] status, input string what);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] === 1'b1 && polls < 2000);
    if (status[0] !== 1'b0)
      fail({what, ": BIST still busy"});
  endtask

  // CANDIDATE DRIVER
  // Between candidates cand_data keeps changing, so a design that takes data
  // without cand_valid fails the comparison.
  task automatic idle_cycle();
    @(negedge core_clk);
    cand_valid = 1'b0;
    cand_data = ~cand_data;
  endtask

  task automatic present(input int source, input int line, input int mode);
    logic [247:0] word;
    logic [107:0] expected;
    expected_t entry;
    word = stim_mem[source*MAX_LINES+line];
    expected = expect_mem[source*MAX_LINES+line];
    @(negedge core_clk);
    cand_valid = 1'b1;
    cand_data = word[231:0];
    presented++;
    if (mode != DROP && expected[104]) begin
      entry.track = expected[103:0];
      entry.tag_mask = {word[224:216], word[231:225]};
      entry.sample_edge = core_edge + 1;
      entry.line = line[15:0];
      entry.source = source[2:0];
      entry.loose = (mode == LOOSE);
      expect_queue.push_back(entry);
    end else begin
      expected_drops++;
    end
  endtask

  // A candidate in every cycle, each with new data, until stopped.
  task automatic drive_drops();
    drop_edges.delete();
    while (!traffic_stop) begin
      @(negedge core_clk);
      cand_valid = 1'b1;
      cand_data = ~cand_data;
      drop_edges.push_back(core_edge + 1);
    end
    idle_cycle();
  endtask

  function automatic int drops_after(input int unsigned edge_number);
    int count;
    count = 0;
    foreach (drop_edges[i])
      if (drop_edges[i] > edge_number)
        count++;
    return count;
  endfunction

  // Lines are presented with the gaps of the file. With wrap set the stream
  // starts over after an idle slot, which keeps the model's accept flags valid.
  task automatic drive_stream(input int source, input int first, input int count, input int mode, input bit wrap);
    int line;
    int gap;
    line = first;
    for (int n = 0; n < count && !traffic_stop; n++) begin
      if (line >= stim_count[source]) begin
        if (!wrap)
          break;
        line = 0;
        repeat (SLOT_CYCLES) idle_cycle();
      end
      gap = int'(stim_mem[source*MAX_LINES+line][247:232]);
      for (int g = 0; g < gap && !traffic_stop; g++)
        idle_cycle();
      if (traffic_stop)
        break;
      present(source, line, mode);
      line++;
    end
    idle_cycle();
  endtask

  // One candidate every six cycles, all the same line, until stopped. Its
  // track does not depend on history, so every copy must give the same word.
  task automatic drive_repeat(input int line);
    while (!traffic_stop) begin
      repeat (SLOT_CYCLES - 1) idle_cycle();
      if (traffic_stop)
        break;
      present(WORKLOAD, line, STRICT);
    end
    idle_cycle();
  endtask

  task automatic wait_drain(input string what);
    int cycles;
    cycles = 0;
    while (expect_queue.size() != 0 && cycles < 4 * LATENCY) begin
      @(negedge core_clk);
      cycles++;
    end
    if (expect_queue.size() != 0) begin
      fail($sformatf("%s: %0d tracks missing, first %s line %0d", what, expect_queue.size(),
                     source_name(int'(expect_queue[0].source)), expect_queue[0].line));
      expect_queue.delete();
    end
    repeat (LATENCY + SLOT_CYCLES) @(negedge core_clk);
  endtask

  task automatic wait_tracks(input int count, input string what);
    int cycles;
    cycles = 0;
    while (tracks_received < count && cycles < 100000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (tracks_received < count) begin
      fail($sformatf("%s: only %0d of %0d tracks", what, tracks_received, count));
      finish_run();
    end
  endtask

  // Once the enable has cleared, every candidate taken before the request was
  // raised must have given its track. The rest of the queue is dropped.
  task automatic close_cut(input int unsigned request_edge, input string what);
    expected_t entry;
    repeat (LATENCY + 2 * SLOT_CYCLES) @(negedge core_clk);
    while (expect_queue.size() != 0) begin
      entry = expect_queue.pop_front();
      if (entry.sample_edge <= request_edge)
        fail($sformatf("%s: %s line %0d, taken at edge %0d before the request (edge %0d), gave no track",
                       what, source_name(int'(entry.source)), entry.line, entry.sample_edge, request_edge));
    end
    accept_cut = 1'b0;
  endtask

  // Candidate for repeated traffic: accepted, all nine hits and no
  // degenerate fit if the workload has one.
  function automatic int repeat_line();
    logic [247:0] word;
    logic [107:0] expected;
    int fallback;
    fallback = -1;
    for (int i = 0; i < stim_count[WORKLOAD]; i++) begin
      word = stim_mem[WORKLOAD*MAX_LINES+i];
      expected = expect_mem[WORKLOAD*MAX_LINES+i];
      if (expected[104]) begin
        if (fallback < 0)
          fallback = i;
        if (word[224:216] == 9'h1FF && expected[91:80] != 12'hFFF && expected[103:92] != 12'hFFF)
          return i;
      end
    end
    return fallback;
  endfunction

  // Table words that one candidate reads, as addresses and as flags
  // used[table half][entry]
  task automatic used_entries(input int line, output bit used [19][256], output logic [15:0] addresses [$]);
    logic [231:0] word;
    logic [107:0] expected;
    int pattern;
    int time_code;
    int segment;
    int number;
    int half;
    int magnitude;
    int code;
    word = stim_mem[WORKLOAD*MAX_LINES+line][231:0];
    expected = expect_mem[WORKLOAD*MAX_LINES+line];
    for (int i = 0; i < 19; i++)
      for (int e = 0; e < 256; e++)
        used[i][e] = 1'b0;
    addresses.delete();

    for (int s = 0; s < 9; s++) begin
      segment = int'(word[24*s +: 8]);
      pattern = int'(word[24*s+8 +: 8]);
      time_code = int'(word[24*s+16 +: 8]);
      number = pair_table(s);
      half = pair_half(s);
      if (!used[lr_table(s)][pattern])
        addresses.push_back(table_address(0, lr_table(s), 0, pattern));
      used[lr_table(s)][pattern] = 1'b1;
      if (!used[3+number][time_code])
        addresses.push_back(table_address(1, number, 0, time_code));
      used[3+number][time_code] = 1'b1;
      addresses.push_back(table_address(2, number, half, segment));
      used[8+2*number][segment] = 1'b1;
      used[9+2*number][segment] = 1'b1;
    end

    // The arc table is read at min(255, |kappa| >> 4) for the 16-bit datapath.
    magnitude = int'(expected[31]) ? -int'($signed(expected[31:16])) : int'(expected[31:16]);
    code = magnitude >> 4;
    if (code > 255)
      code = 255;
    used[18][code] = 1'b1;
    addresses.push_back(table_address(3, 0, 0, code));
  endtask

  function automatic logic [15:0] loaded_address();
    for (int i = 0; i < write_count[0]; i++)
      if (write_mem[i][47:44] < 4'h4)
        return write_mem[i][47:32];
    return 16'h0000;
  endfunction

  // RESETS
  task automatic core_reset_assert();
    expected_t entry;
    core_rst_n = 1'b0;
    #0.1;
    while (expect_queue.size() != 0) begin
      entry = expect_queue.pop_front();
      if (int'(entry.sample_edge) + LATENCY <= int'(core_edge) + 3)
        fail("core reset placed where a track was about to leave");
    end
  endtask

  // Released off any core_clk edge, so the first cycle after the release is
  // the next rising edge.
  task automatic core_reset_release();
    if ($realtime - last_core_rise < 0.5 || $realtime - last_core_rise > core_period - 0.5)
      #1.0;
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic reg_reset_pulse(input string what);
    reg_rst_n = 1'b0;
    reg_reset_active = 1'b1;
    reg_req = 1'b0;
    reg_addr = ~reg_addr;
    reg_wdata = ~reg_wdata;
    for (int n = 0; n < 6; n++) begin
      @(negedge reg_clk);
      if (n >= 2 && reg_ack !== 1'b0)
        fail({what, ": reg_ack high during the register reset"});
    end
    reg_rst_n = 1'b1;
    reg_reset_active = 1'b0;
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    track_judge = 1'b1;
    repeat (8) @(negedge reg_clk);
    #3.1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_judge = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  // STREAM RUNS
  task automatic run_stream(input int source);
    load_source(source);
    load_writes(0, "tables_load");
    load_tables(0);
    set_enable(1'b1);
    clear_dropped();

    figure_window = (source == WORKLOAD);
    drive_stream(source, 0, stim_count[source], STRICT, 1'b0);
    wait_drain(source_name(source));
    figure_window = 1'b0;
    check_dropped(expected_drops, source_name(source));
    if (tracks_received != presented - expected_drops)
      fail($sformatf("%0d tracks for %0d accepted candidates", tracks_received, presented - expected_drops));

    if (source == WORKLOAD) begin
      if (figure_tracks < 2)
        fail("workload gave fewer than two tracks");
      else
        $display("FIGURE throughput_mtracks_s %0.3f",
                 real'(figure_tracks - 1) * 1000.0 / (figure_last - figure_first));
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        fail($sformatf("latency varies from %0d to %0d", latency_min, latency_max));
    end
    $display("%s: %0d candidates, %0d tracks, %0d dropped", source_name(source), presented, tracks_received, expected_drops);
  endtask

  // REGISTER RUN
  task automatic check_control_reset();
    reg_read_check(ID, ID_VALUE, "ID");
    load_width();
    reg_read_check(WIDTH, case_width[0], "WIDTH");
    reg_read_check(CTRL, 32'h0, "CTRL after reset");
    reg_read_check(DROPPED, 32'h0, "DROPPED after reset");
    reg_read_check(BIST_CTRL, 32'h0, "BIST_CTRL after reset");
    reg_read_check(STATUS, 32'h0, "STATUS after reset");
    reg_read_check(BIST_RESULT, 32'h0, "BIST_RESULT after reset");
  endtask

  task automatic table_write_read_all(input string what);
    int entries [3] = '{8'h00, 8'h5A, 8'hFF};
    logic [15:0] address;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 19; i++)
        for (int e = 0; e < 3; e++) begin
          address = half_address(i, entries[e]);
          reg_write(address, test_pattern(address, round));
        end
      for (int i = 0; i < 19; i++)
        for (int e = 0; e < 3; e++) begin
          address = half_address(i, entries[e]);
          reg_read_check(address, stored_value(address, test_pattern(address, round)), what);
        end
    end
  endtask

  task automatic unmapped_accesses();
    logic [15:0] witness [$];
    logic [31:0] witness_value [$];
    logic [31:0] value;

    for (int i = 0; i < 19; i++)
      witness.push_back(half_address(i, 8'h3C));
    witness.push_back(CTRL);
    witness.push_back(BIST_CTRL);
    foreach (witness[i]) begin
      reg_read(witness[i], value);
      witness_value.push_back(value);
    end

    for (int kind = 5; kind < 16; kind++) begin
      reg_expect_error(1'b0, table_address(kind, 0, 0, 8'h3C), 32'h0, "unmapped kind");
      reg_expect_error(1'b1, table_address(kind, kind % 8, 0, 8'h3C), 32'h0000_0001, "unmapped kind");
    end
    for (int number = 3; number < 8; number++) begin
      reg_expect_error(1'b0, table_address(0, number, 0, 8'h3C), 32'h0, "unmapped LR table");
      reg_expect_error(1'b1, table_address(0, number, 0, 8'h3C), 32'hFFFF_FFFF, "unmapped LR table");
    end
    for (int number = 5; number < 8; number++) begin
      reg_expect_error(1'b1, table_address(1, number, 0, 8'h3C), 32'hFFFF_FFFF, "unmapped drift table");
      reg_expect_error(1'b1, table_address(2, number, number % 2, 8'h3C), 32'hFFFF_FFFF, "unmapped geometry table");
      reg_expect_error(1'b0, table_address(2, number, 0, 8'h3C), 32'h0, "unmapped geometry table");
    end
    for (int number = 1; number < 8; number++) begin
      reg_expect_error(1'b1, table_address(3, number, 0, 8'h3C), 32'hFFFF_FFFF, "unmapped arc table");
      reg_expect_error(1'b1, table_address(4, number, 0, 8'h01), 32'h0000_0001, "unmapped control table");
      reg_expect_error(1'b0, table_address(4, number, 0, 8'h00), 32'h0, "unmapped control table");
    end

    // Half bit set outside the geometry tables
    reg_expect_error(1'b1, table_address(0, 0, 1, 8'h3C), 32'hFFFF_FFFF, "half bit on LR");
    reg_expect_error(1'b1, table_address(0, 2, 1, 8'h3C), 32'hFFFF_FFFF, "half bit on LR");
    reg_expect_error(1'b1, table_address(1, 4, 1, 8'h3C), 32'hFFFF_FFFF, "half bit on drift");
    reg_expect_error(1'b1, table_address(3, 0, 1, 8'h3C), 32'hFFFF_FFFF, "half bit on arc");
    reg_expect_error(1'b1, table_address(4, 0, 1, 8'h01), 32'h0000_0001, "half bit on control");
    reg_expect_error(1'b1, table_address(4, 0, 1, 8'h03), 32'h0000_0001, "half bit on control");
    reg_expect_error(1'b0, table_address(0, 1, 1, 8'h3C), 32'h0, "half bit on LR");
    reg_expect_error(1'b0, table_address(1, 0, 1, 8'h3C), 32'h0, "half bit on drift");
    reg_expect_error(1'b0, table_address(3, 0, 1, 8'h3C), 32'h0, "half bit on arc");
    reg_expect_error(1'b0, table_address(4, 0, 1, 8'h00), 32'h0, "half bit on control");

    // Control entries beyond WIDTH
    for (int entry = 7; entry < 256; entry = entry * 2 + 1) begin
      reg_expect_error(1'b0, table_address(4, 0, 0, entry), 32'h0, "unmapped control entry");
      reg_expect_error(1'b1, table_address(4, 0, 0, entry), 32'h0000_0001, "unmapped control entry");
    end
    reg_expect_error(1'b0, table_address(4, 0, 0, 8'h08), 32'h0, "unmapped control entry");
    reg_expect_error(1'b0, table_address(4, 0, 0, 8'h81), 32'h0, "unmapped control entry");

    // Read-only registers
    reg_expect_error(1'b1, ID, 32'h0, "write of ID");
    reg_expect_error(1'b1, STATUS, 32'hFFFF_FFFF, "write of STATUS");
    reg_expect_error(1'b1, BIST_RESULT, 32'hFFFF_FFFF, "write of BIST_RESULT");
    reg_expect_error(1'b1, WIDTH, 32'h0, "write of WIDTH");

    foreach (witness[i])
      reg_read_check(witness[i], witness_value[i], "after refused accesses");
    reg_read_check(ID, ID_VALUE, "ID after refused write");
    reg_read_check(WIDTH, case_width[0], "WIDTH after refused write");
    reg_read_check(STATUS, 32'h0, "STATUS after refused write");
    reg_read_check(BIST_RESULT, 32'h0, "BIST_RESULT after refused write");
  endtask

  task automatic control_accesses();
    reg_write(CTRL, 32'hFFFF_FFFF);
    reg_read_check(CTRL, 32'h1, "CTRL unused bits");
    reg_write(CTRL, 32'h0);
    reg_read_check(CTRL, 32'h0, "CTRL");
    reg_write(BIST_CTRL, 32'h2);
    reg_read_check(BIST_CTRL, 32'h2, "BIST_CTRL invert bit");
    reg_read_check(STATUS, 32'h0, "STATUS after invert without start");
    reg_write(BIST_CTRL, 32'h0);
    reg_read_check(BIST_CTRL, 32'h0, "BIST_CTRL");

    // Dropped while disabled, then any write clears
    presented = 0;
    for (int i = 0; i < 5; i++)
      present(WORKLOAD, i, DROP);
    idle_cycle();
    for (int i = 0; i < 3; i++) begin
      idle_cycle();
      present(WORKLOAD, i, DROP);
    end
    idle_cycle();
    repeat (LATENCY + SLOT_CYCLES) @(negedge core_clk);
    check_dropped(8, "disabled");
    reg_write(DROPPED, 32'h0000_1234);
    check_dropped(0, "after a write of DROPPED");
  endtask

  // Requests held long after reg_ack while every candidate is dropped. A held
  // access is served once, so the clear of DROPPED acts between the request
  // and its reg_ack, and every drop after that reg_ack is counted.
  task automatic held_requests();
    logic [31:0] value;
    logic err;
    int unsigned request_edge;
    int unsigned ack_edge;
    int least;
    int most;

    traffic_stop = 1'b0;
    fork
      drive_drops();
      begin
        repeat (2 * SLOT_CYCLES) @(negedge core_clk);
        reg_access(1'b0, DROPPED, 32'h0, value, err, 1'b0, HOLD_CYCLES);
        if (err !== 1'b0)
          fail("held read of DROPPED gave reg_err");
        reg_access(1'b1, DROPPED, 32'h0, value, err, 1'b0, HOLD_CYCLES);
        if (err !== 1'b0)
          fail("held clear of DROPPED gave reg_err");
        request_edge = req_core_edge;
        ack_edge = ack_core_edge;
        repeat (2 * SLOT_CYCLES) @(negedge core_clk);
        traffic_stop = 1'b1;
      end
    join
    repeat (SLOT_CYCLES) @(negedge core_clk);

    least = drops_after(ack_edge);
    most = drops_after(request_edge);
    reg_read(DROPPED, value);
    if (int'(value) < least || int'(value) > most)
      fail($sformatf("DROPPED %0d after a held clear, expected %0d to %0d (drops after its reg_ack, after its request)",
                     value, least, most));
    $display("regs: held clear of DROPPED, %0d counted of %0d candidates after the request", value, most);
    reg_write(DROPPED, 32'h0);
  endtask

  // Reads of LR 0 that wait the longest. The candidate is taken at the edge that captures the
  // read, so its axial hits hold the macro in the four cycles in which the read would issue.
  task automatic longest_waits(input int line);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] word;
    logic err;

    word = stim_mem[WORKLOAD*MAX_LINES+line][31:0];
    address = table_address(0, 0, 0, int'(word[15:8]));
    for (int n = 0; n < 24; n++) begin
      fork
        reg_access(1'b0, address, 32'h0, value, err);
        begin
          @(posedge reg_req);
          @(posedge reg_clk);
          repeat (CAPTURE_EDGES - 1) @(posedge core_clk);
          present(WORKLOAD, line, STRICT);
          idle_cycle();
        end
      join
      if (err !== 1'b0 || value !== shadow[address])
        fail($sformatf("read of %04h behind a candidate: %08h err %b, expected %08h", address, value, err,
                       shadow[address]));
    end
    wait_drain("reads behind a candidate");
    $display("regs: 24 reads of %04h behind a candidate", address);
  endtask

  task automatic run_regs();
    bit used [19][256];
    logic [15:0] addresses [$];
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] old_value;
    int line;
    int entry;

    load_source(WORKLOAD);
    load_writes(0, "tables_load");
    check_control_reset();
    table_write_read_all("no traffic");
    unmapped_accesses();
    control_accesses();
    held_requests();
    stop_on_error();

    load_tables(0);
    for (int i = 0; i < write_count[0]; i++) begin
      address = write_mem[i][47:32];
      if (address[15:12] < 4'h4)
        reg_read_check(address, shadow[address], "loaded table word");
    end
    set_enable(1'b1);
    clear_dropped();
    line = repeat_line();
    used_entries(line, used, addresses);
    traffic_stop = 1'b0;
    fork
      drive_repeat(line);
      begin
        wait_tracks(4, "repeated candidate");
        read_status(value);
        if (value !== 32'h8)
          fail($sformatf("STATUS %08h under traffic, expected 00000008", value));

        // Same entries as the datapath: read, write the same word, read
        for (int round = 0; round < 2; round++)
          foreach (addresses[i]) begin
            reg_read_check(addresses[i], shadow[addresses[i]], "under traffic, entry in use");
            reg_write(addresses[i], shadow[addresses[i]]);
          end

        // Other entries of every table: new word, read back, restore
        for (int i = 0; i < 19; i++) begin
          entry = 8'hC3;
          while (used[i][entry])
            entry = (entry + 37) % 256;
          address = half_address(i, entry);
          old_value = shadow[address];
          reg_write(address, test_pattern(address, i));
          reg_read_check(address, stored_value(address, test_pattern(address, i)), "under traffic, entry not in use");
          reg_write(address, old_value);
          reg_read_check(address, old_value, "under traffic, restored");
        end
        traffic_stop = 1'b1;
      end
    join
    wait_drain("repeated candidate");
    read_status(value);
    if (value !== 32'h0)
      fail($sformatf("STATUS %08h after the traffic, expected 00000000", value));
    check_dropped(0, "repeated candidate");
    $display("regs: %0d copies of workload line %0d, %0d table words in use", tracks_received, line, addresses.size());
    longest_waits(line);

    // Enable cleared while candidates are in flight
    clear_dropped();
    traffic_stop = 1'b0;
    fork
      drive_stream(WORKLOAD, 0, 1000000, STRICT, 1'b1);
      begin
        wait_tracks(20, "before the enable cleared");
        set_enable(1'b0);
        accept_cut_edge = ack_core_edge;
        accept_cut = 1'b1;
        repeat (20 * SLOT_CYCLES) @(negedge core_clk);
        traffic_stop = 1'b1;
      end
    join
    close_cut(req_core_edge, "enable cleared");
    check_dropped(presented - tracks_received, "enable cleared");
    $display("regs: enable cleared after %0d of %0d candidates", tracks_received, presented);
  endtask

  // UPDATE RUN
  task automatic run_update();
    int head;
    load_source(WORKLOAD);
    load_source(UPDATE);
    load_writes(0, "tables_load");
    load_writes(1, "tables_update");
    load_tables(0);
    set_enable(1'b1);
    clear_dropped();

    head = (stim_count[WORKLOAD] < 200) ? stim_count[WORKLOAD] : 200;
    drive_stream(WORKLOAD, 0, head, STRICT, 1'b0);
    wait_drain("before the update");

    // Tracks under the writes mix old and new words, so only their tag, mask
    // and timing are judged.
    traffic_stop = 1'b0;
    fork
      drive_stream(WORKLOAD, 0, 1000000, LOOSE, 1'b1);
      begin
        load_tables(1);
        traffic_stop = 1'b1;
      end
    join
    wait_drain("traffic under the update");

    for (int i = 0; i < write_count[1] && i < 64; i++)
      reg_read_check(write_mem[MAX_WRITES+i][47:32], shadow[write_mem[MAX_WRITES+i][47:32]], "updated word");

    traffic_stop = 1'b0;
    drive_stream(UPDATE, 0, stim_count[UPDATE], STRICT, 1'b0);
    wait_drain("update");
    check_dropped(expected_drops, "update");
    $display("update: %0d writes, %0d candidates, %0d tracks", write_count[1], presented, tracks_received);
  endtask

  // CORE RESET RUN
  // Core reset with a register access in flight. An access whose reg_ack
  // rose before the release was served before the reset, which then undoes
  // a CTRL write. One acknowledged later was served after it.
  task automatic core_reset_during_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                          input int offset, input real delay, output logic [31:0] rdata,
                                          output logic err, output bit served_before);
    fork
      reg_access(write, address, data, rdata, err);
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge reg_clk);
        #(delay);
        core_reset_assert();
        repeat (6) @(negedge reg_clk);
        #(delay / 3.0);
        core_reset_release();
      end
    join
    served_before = (ack_seen_time - REG_PERIOD / 2.0) < core_release_time;

    // Without traffic an access is acknowledged by the core at most ten core
    // cycles after the request register loads, half a reg_clk cycle after the
    // request. A core reset two reg_clk cycles after the request therefore
    // comes after it, and its reg_ack must come during the reset. A reset
    // 1.3 ns after the request acts before the request reaches the core.
    if (offset >= 2 && !served_before)
      fail($sformatf("%04h, core reset %0d reg_clk cycles after the request: reg_ack only after the release",
                     address, offset));
    if (offset == 0 && delay < 2.0 && served_before)
      fail($sformatf("%04h, core reset %0.1f ns after the request: reg_ack before the release", address, delay));
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] status;
    logic err;
    bit served_before;
    logic [15:0] known;
    logic [247:0] word;
    int stop_at;
    int offset;
    real delay;
    real sweep_delays [5] = '{1.3, 8.7, 16.1, 22.9, 24.6};

    load_source(WORKLOAD);
    load_writes(0, "tables_load");
    load_tables(0);
    clear_dropped();
    for (int i = 0; i < 3; i++) begin
      idle_cycle();
      present(WORKLOAD, i, DROP);
    end
    idle_cycle();
    set_enable(1'b1);

    // Mid-traffic, right after a track, so none is due while the reset
    // passes the synchronizer
    traffic_stop = 1'b0;
    fork
      drive_stream(WORKLOAD, 0, 1000000, STRICT, 1'b1);
      begin
        wait_tracks(30, "before the core reset");
        stop_at = tracks_received + 1;
        while (tracks_received < stop_at)
          @(negedge core_clk);
        traffic_stop = 1'b1;
        core_reset_assert();
      end
    join
    repeat (6) @(negedge core_clk);

    // Candidates at the first, second and fourth edge after the release, and a
    // read in the first reg_clk cycle. The third edge is left open.
    known = loaded_address();
    word = stim_mem[WORKLOAD*MAX_LINES];
    @(negedge reg_clk);
    #2.0;
    fork
      begin
        core_reset_release();
        cand_valid = 1'b1;
        cand_data = word[231:0];
        @(posedge core_clk);
        repeat (2) @(negedge core_clk);
        cand_valid = 1'b0;
        @(negedge core_clk);
        cand_valid = 1'b1;
        @(negedge core_clk);
        cand_valid = 1'b0;
      end
      begin
        #0.1;
        reg_access(1'b0, known, 32'h0, value, err, 1'b1);
        if (err !== 1'b0 || value !== shadow[known])
          fail($sformatf("read in the first reg_clk cycle after the core reset: %08h err %b, expected %08h",
                         value, err, shadow[known]));
      end
    join
    repeat (LATENCY + SLOT_CYCLES) @(negedge core_clk);
    reg_read_check(CTRL, 32'h0, "CTRL after the core reset");
    check_dropped(1, "after the core reset (fourth edge taken, first and second not)");
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %08h after the core reset", status));

    // Tables survive
    set_enable(1'b1);
    clear_dropped();
    traffic_stop = 1'b0;
    drive_stream(WORKLOAD, 0, 300, STRICT, 1'b0);
    wait_drain("after the core reset");
    check_dropped(expected_drops, "after the core reset");
    stop_on_error();

    // CTRL writes, ID and table reads against a core reset at every point
    // of the handshake. The request reaches the core late in the first
    // reg_clk cycle, so that cycle is swept more finely.
    set_enable(1'b0);
    for (int step = 0; step < 21; step++) begin
      offset = (step < 15) ? step / 5 : step - 12;
      delay = sweep_delays[step % 5];
      core_reset_during_access(1'b1, CTRL, 32'h1, offset, delay, value, err, served_before);
      if (err !== 1'b0)
        fail($sformatf("CTRL write with core reset at %0d: reg_err", offset));
      reg_read_check(CTRL, served_before ? 32'h0 : 32'h1,
                     $sformatf("CTRL write with core reset at %0d, %s", offset,
                               served_before ? "acknowledged before the release" : "acknowledged after the release"));
      $display("core_reset: CTRL write, core reset %0d reg_clk cycles and %0.1f ns after the request: %s",
               offset, delay, served_before ? "served before" : "served after");
      set_enable(1'b0);
    end

    for (int step = 0; step < 21; step++) begin
      offset = (step < 15) ? step / 5 : step - 12;
      delay = sweep_delays[(step + 2) % 5];
      core_reset_during_access(1'b0, step[0] ? ID : known, 32'h0, offset, delay, value, err, served_before);
      if (err !== 1'b0 || value !== (step[0] ? ID_VALUE : shadow[known]))
        fail($sformatf("read of %04h with core reset %0d reg_clk cycles and %0.1f ns after the request: %08h err %b",
                       step[0] ? ID : known, offset, delay, value, err));
    end
    stop_on_error();

    // A BIST start served before the reset is stopped by it and never
    // repeated. One served after it runs once.
    for (int step = 0; step < 9; step++) begin
      offset = step / 3;
      delay = sweep_delays[2 * (step % 3)];
      core_reset_during_access(1'b1, BIST_CTRL, 32'h1, offset, delay, value, err, served_before);
      if (err !== 1'b0)
        fail("BIST start with core reset: reg_err");
      read_status(status);
      if (served_before) begin
        if (status !== 32'h0)
          fail($sformatf("BIST start served before the core reset at %0d: STATUS %08h, expected 0", offset, status));
      end else begin
        if (status[0] !== 1'b1)
          fail($sformatf("BIST start served after the core reset at %0d: STATUS %08h, not busy", offset, status));
        wait_bist_done(status, "BIST after the core reset");
        if (status[2:1] !== 2'b01)
          fail($sformatf("BIST after the core reset: STATUS %08h", status));
      end
    end

    // Core reset in the middle of a running BIST
    reg_write(BIST_CTRL, 32'h1);
    repeat (200) @(negedge core_clk);
    read_status(status);
    if (status[0] !== 1'b1)
      fail($sformatf("BIST not busy before the core reset: STATUS %08h", status));
    @(negedge reg_clk);
    #5.3;
    core_reset_assert();
    repeat (6) @(negedge reg_clk);
    core_reset_release();
    repeat (3) @(negedge reg_clk);
    reg_read_check(STATUS, 32'h0, "STATUS after a core reset during BIST");
    reg_read_check(BIST_RESULT, 32'h0, "BIST_RESULT after a core reset during BIST");
    reg_write(known, 32'h1234_5678);
    reg_read_check(known, stored_value(known, 32'h1234_5678), "table access after a core reset during BIST");
  endtask

  // REGISTER RESET RUN
  // A register reset a given number of reg_clk cycles into an access. The
  // master is reset with the port and abandons the handshake.
  task automatic reg_reset_during_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                         input int offset, input real delay, input string what);
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int n = 0; n < offset; n++) begin
      @(negedge reg_clk);
      if (reg_req && reg_ack === 1'b1) begin
        if (reg_err !== 1'b0 || (!write && reg_rdata !== shadow[address]))
          fail($sformatf("%s: access before the reset gave %08h err %b", what, reg_rdata, reg_err));
        reg_req = 1'b0;
      end
    end
    #(delay);
    reg_reset_pulse(what);
  endtask

  task automatic run_reg_reset();
    bit used [19][256];
    logic [15:0] addresses [$];
    logic [15:0] address;
    logic [15:0] neighbours [$];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic err;
    int line;
    int entry;
    int index;
    int landed;
    string what;

    load_source(WORKLOAD);
    load_writes(0, "tables_load");
    load_tables(0);
    set_enable(1'b1);
    clear_dropped();
    line = repeat_line();
    used_entries(line, used, addresses);

    traffic_stop = 1'b0;
    fork
      drive_repeat(line);
      begin
        wait_tracks(4, "repeated candidate");

        // Reads of entries in use, reset mid-read
        for (int offset = 1; offset < 8; offset += 3) begin
          what = $sformatf("read of %04h, reg reset at %0d", addresses[offset], offset);
          reg_reset_during_access(1'b0, addresses[offset], 32'h0, offset, 3.7 * offset, what);
          reg_access(1'b0, addresses[offset+1], 32'h0, value, err, 1'b1);
          if (err !== 1'b0 || value !== shadow[addresses[offset+1]])
            fail($sformatf("%s: next read gave %08h err %b, expected %08h", what, value, err, shadow[addresses[offset+1]]));
        end

        // Writes of new words to entries not in use, reset at every point of
        // the handshake. The word lands whole or not at all, and only there.
        landed = 0;
        for (int offset = 0; offset < 12; offset++) begin
          index = (offset * 7) % 19;
          entry = 8'h81;
          while (used[index][entry] || used[index][(entry+1)%256] || used[index][(entry+255)%256]
                 || used[index][entry^8'h40] || entry == 0)
            entry = (entry + 29) % 256;
          address = half_address(index, entry);
          neighbours.delete();
          neighbours.push_back(half_address(index, (entry + 1) % 256));
          neighbours.push_back(half_address(index, (entry + 255) % 256));
          neighbours.push_back(half_address(index, entry ^ 8'h40));
          neighbours.push_back(half_address(index, 0));
          neighbours.push_back(16'h0000);
          if (index >= 8 && index < 18)
            neighbours.push_back(address ^ 16'h0100);

          // Words never loaded get a value first, so that every read below
          // has a known answer
          if (!known[address])
            reg_write(address, test_pattern(~address, 0));
          foreach (neighbours[i])
            if (!known[neighbours[i]] && !used[half_index(neighbours[i])][neighbours[i][7:0]])
              reg_write(neighbours[i], test_pattern(~neighbours[i], 1));

          old_value = shadow[address];
          new_value = test_pattern(address, offset);
          if (stored_value(address, new_value) == old_value)
            new_value = ~new_value;
          what = $sformatf("write of %04h, reg reset at %0d", address, offset);
          reg_reset_during_access(1'b1, address, new_value, offset, 1.1 + 2.1 * offset, what);

          reg_access(1'b0, address, 32'h0, value, err, 1'b1);
          if (err !== 1'b0)
            fail({what, ": read in the first cycle after the reset gave reg_err"});
          else if (value === stored_value(address, new_value))
            landed++;
          else if (value !== old_value)
            fail($sformatf("%s: entry holds %08h, neither old %08h nor new %08h", what, value, old_value,
                           stored_value(address, new_value)));
          shadow[address] = value;
          foreach (neighbours[i])
            if (known[neighbours[i]])
              reg_read_check(neighbours[i], shadow[neighbours[i]], {what, ", neighbour"});

          reg_write(address, old_value);
          $display("reg_reset: %s: %s", what, (value === stored_value(address, new_value)) ? "written" : "not written");
        end
        if (landed == 0)
          fail("no write survived a register reset; the sweep never reached a served access");
        traffic_stop = 1'b1;
      end
    join
    wait_drain("repeated candidate under register resets");
    check_dropped(0, "repeated candidate");
    stop_on_error();

    // Tables intact and traffic unaffected by a reset in mid-stream
    clear_dropped();
    traffic_stop = 1'b0;
    fork
      drive_stream(WORKLOAD, 0, 400, STRICT, 1'b0);
      begin
        wait_tracks(10, "workload");
        @(negedge reg_clk);
        #9.9;
        reg_reset_pulse("reset under traffic");
        reg_access(1'b0, ID, 32'h0, value, err, 1'b1);
        if (err !== 1'b0 || value !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after the register reset: %08h err %b", value, err));
      end
    join
    wait_drain("workload after register resets");
    check_dropped(expected_drops, "workload after register resets");
  endtask

  // TRACK RESET RUN
  // Next accepted line, with a track word other than that of the given line
  function automatic int next_distinct(input int line);
    int next;
    next = line;
    for (int n = 0; n < stim_count[WORKLOAD]; n++) begin
      next = (next + 1) % stim_count[WORKLOAD];
      if (expect_mem[WORKLOAD*MAX_LINES+next][104]
          && expect_mem[WORKLOAD*MAX_LINES+next][103:0] != expect_mem[WORKLOAD*MAX_LINES+line][103:0])
        return next;
    end
    return -1;
  endfunction

  // Two candidates six edges apart, and a core reset that falls the given time after a core_clk rise,
  // so that the second track is due at the given edge after the fall. The first track has left by
  // then, and trk_data must keep its word if the second is lost.
  task automatic reset_before_track(input int first, input int second, input int due, input real phase,
                                    output bit left);
    expected_t entry;
    int unsigned due_edge;
    int unsigned fall_edge;

    present(WORKLOAD, first, STRICT);
    repeat (SLOT_CYCLES - 1) idle_cycle();
    present(WORKLOAD, second, STRICT);
    due_edge = core_edge + 1 + LATENCY;
    fall_edge = due_edge - due;
    idle_cycle();

    while (core_edge < fall_edge - 1)
      @(negedge core_clk);
    #(core_period / 2.0 + phase);
    core_rst_n = 1'b0;

    // Tracks due at the first two edges after the fall still leave
    while (core_edge < fall_edge + 2)
      @(negedge core_clk);
    #0.1;
    foreach (expect_queue[i])
      if (expect_queue[i].sample_edge + LATENCY <= fall_edge + 2)
        fail($sformatf("workload line %0d: track due at edge %0d never left (core reset fell after edge %0d)",
                       expect_queue[i].line, expect_queue[i].sample_edge + LATENCY, fall_edge));

    // A fall this close before an edge may miss its setup, and the reset then acts one edge
    // later. Tracks still queued are lost, so any later trk_valid fails as an unexpected track.
    if (core_period - phase < 0.5) begin
      @(negedge core_clk);
      #0.1;
    end
    left = 1'b1;
    while (expect_queue.size() != 0) begin
      entry = expect_queue.pop_front();
      if (entry.sample_edge + LATENCY == due_edge)
        left = 1'b0;
    end

    repeat (6) @(negedge core_clk);
    core_reset_release();
    set_enable(1'b1);
  endtask

  task automatic run_track_reset();
    real phases [6];
    int first;
    int second;
    int acting;
    int resets;
    int met;
    int changed;
    int changes_before;
    bit left;

    load_source(WORKLOAD);
    load_writes(0, "tables_load");
    load_tables(0);
    set_enable(1'b1);

    // Fall times from just after one core_clk rise to just before the next
    phases = '{0.1, 0.2 * core_period, 0.4 * core_period, 0.6 * core_period, 0.8 * core_period,
               core_period - 0.1};
    resets = 0;
    met = 0;
    changed = 0;
    first = repeat_line();
    foreach (phases[p]) begin
      acting = 0;
      for (int due = 1; due <= SLOT_CYCLES; due++) begin
        second = next_distinct(first);
        if (second < 0) begin
          fail("the workload has no two accepted lines with different tracks");
          finish_run();
        end
        changes_before = hold_changes;
        reset_before_track(first, second, due, phases[p], left);
        resets++;
        if (hold_changes != changes_before)
          changed++;

        // The reset acts at the first edge whose due track is lost.
        if (!left && acting == 0) begin
          acting = due;
          met++;
        end
        first = next_distinct(second);
      end
      $display("track_reset: core reset %0.2f ns after a core_clk rise acted at edge %0d after the fall",
               phases[p], acting);
    end
    $display("track_reset: %0d core resets, %0d met a due track at the edge at which the reset acted, %0d changed trk_data without trk_valid",
             resets, met, changed);
    if (met == 0)
      fail("no core reset met a due track at the edge at which it acted");

    // Traffic after the last reset
    clear_dropped();
    traffic_stop = 1'b0;
    drive_stream(WORKLOAD, 0, 60, STRICT, 1'b0);
    wait_drain("after the core resets");
    check_dropped(expected_drops, "after the core resets");
  endtask

  // BIST RUNS
  task automatic bist_pass(input string what);
    logic [31:0] status;
    reg_write(BIST_CTRL, 32'h1);
    read_status(status);
    if (status[2:0] !== 3'b001)
      fail($sformatf("%s: STATUS %08h right after start, expected busy only", what, status));
    wait_bist_done(status, what);
    if (status[2:0] !== 3'b010)
      fail($sformatf("%s: STATUS %08h at the end, expected done without fail", what, status));
    reg_read_check(BIST_RESULT, 32'h0, {what, ", BIST_RESULT"});
    reg_read_check(BIST_CTRL, 32'h0, {what, ", BIST_CTRL"});
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] value;
    logic [15:0] address;

    load_source(WORKLOAD);
    set_enable(1'b1);
    clear_dropped();

    // Plain run, with refused accesses while it is busy
    reg_write(BIST_CTRL, 32'h1);
    read_status(status);
    if (status[2:0] !== 3'b001)
      fail($sformatf("STATUS %08h right after start, expected busy only", status));
    reg_read_check(CTRL, 32'h0, "enable after BIST start");
    reg_expect_error(1'b0, table_address(0, 0, 0, 8'h10), 32'h0, "LR read during BIST");
    reg_expect_error(1'b1, table_address(1, 3, 0, 8'h10), 32'h0, "drift write during BIST");
    reg_expect_error(1'b0, table_address(2, 4, 1, 8'h10), 32'h0, "geometry read during BIST");
    reg_expect_error(1'b1, table_address(3, 0, 0, 8'h10), 32'h0, "arc write during BIST");
    reg_expect_error(1'b1, CTRL, 32'h1, "CTRL write during BIST");
    reg_read_check(CTRL, 32'h0, "enable after a refused write");
    reg_write(BIST_CTRL, 32'h1);
    for (int i = 0; i < 4; i++) begin
      repeat (3) idle_cycle();
      present(WORKLOAD, i, DROP);
    end
    idle_cycle();
    read_status(status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS %08h, BIST finished too early to test refused accesses", status));
    wait_bist_done(status, "BIST");
    if (status[2:0] !== 3'b010)
      fail($sformatf("STATUS %08h at the end of BIST, expected done without fail", status));
    reg_read_check(BIST_RESULT, 32'h0, "BIST_RESULT");
    reg_read_check(BIST_CTRL, 32'h0, "BIST_CTRL after BIST");
    check_dropped(4, "candidates during BIST");

    // March C- ends with zeros in every word
    for (int i = 0; i < 19; i++) begin
      reg_read_check(half_address(i, 8'h00), 32'h0, "table after BIST");
      reg_read_check(half_address(i, 8'hFF), 32'h0, "table after BIST");
    end

    // Inverted expectation fails every macro
    reg_write(BIST_CTRL, 32'h3);
    wait_bist_done(status, "inverted BIST");
    if (status[2:0] !== 3'b110)
      fail($sformatf("STATUS %08h after inverted BIST, expected done and failed", status));
    reg_read_check(BIST_RESULT, ALL_MACROS, "BIST_RESULT after inverted BIST");
    reg_read_check(BIST_CTRL, 32'h2, "BIST_CTRL after inverted BIST");

    // A new start clears done, fail and the result
    reg_write(BIST_CTRL, 32'h1);
    read_status(status);
    if (status[2:0] !== 3'b001)
      fail($sformatf("STATUS %08h after a new start, expected busy only", status));
    reg_read_check(BIST_RESULT, 32'h0, "BIST_RESULT after a new start");
    wait_bist_done(status, "BIST after inverted BIST");
    if (status[2:0] !== 3'b010)
      fail($sformatf("STATUS %08h at the end, expected done without fail", status));

    // Functional ports back
    for (int i = 0; i < 19; i++) begin
      address = half_address(i, 8'hA7);
      reg_write(address, test_pattern(address, i));
    end
    for (int i = 0; i < 19; i++) begin
      address = half_address(i, 8'hA7);
      reg_read_check(address, stored_value(address, test_pattern(address, i)), "table after BIST");
    end
    set_enable(1'b1);
    reg_read_check(CTRL, 32'h1, "enable after BIST");
    set_enable(1'b0);

    // DROPPED saturates
    clear_dropped();
    @(negedge core_clk);
    cand_valid = 1'b1;
    repeat (65536 + 20) begin
      @(negedge core_clk);
      cand_data = ~cand_data;
    end
    cand_valid = 1'b0;
    repeat (SLOT_CYCLES) @(negedge core_clk);
    reg_read_check(DROPPED, 32'h0000_FFFF, "DROPPED saturation");
    reg_write(DROPPED, 32'hFFFF_FFFF);
    reg_read_check(DROPPED, 32'h0, "DROPPED after clear");
  endtask

  task automatic run_bist_traffic();
    logic [31:0] status;
    int unsigned request_edge;
    int received;

    load_source(WORKLOAD);
    load_writes(0, "tables_load");
    load_tables(0);
    set_enable(1'b1);
    clear_dropped();

    traffic_stop = 1'b0;
    fork
      drive_stream(WORKLOAD, 0, 1000000, STRICT, 1'b1);
      begin
        wait_tracks(25, "before BIST");
        reg_write(BIST_CTRL, 32'h1);
        request_edge = req_core_edge;
        accept_cut_edge = ack_core_edge;
        accept_cut = 1'b1;
        read_status(status);
        if (status[0] !== 1'b1)
          fail($sformatf("STATUS %08h after BIST start under traffic, not busy", status));
        reg_expect_error(1'b0, table_address(1, 0, 0, 8'h20), 32'h0, "table read during BIST under traffic");
        wait_bist_done(status, "BIST under traffic");
        if (status[2:0] !== 3'b010)
          fail($sformatf("STATUS %08h at the end of BIST under traffic", status));
        reg_read_check(BIST_RESULT, 32'h0, "BIST_RESULT under traffic");
        reg_read_check(CTRL, 32'h0, "enable after BIST under traffic");
        traffic_stop = 1'b1;
      end
    join
    close_cut(request_edge, "BIST start");
    received = tracks_received;
    check_dropped(presented - received, "BIST under traffic");
    $display("bist_traffic: %0d candidates, %0d tracks before BIST took over", presented, received);

    // Reload and run again
    load_tables(0);
    set_enable(1'b1);
    clear_dropped();
    traffic_stop = 1'b0;
    drive_stream(WORKLOAD, 0, stim_count[WORKLOAD], STRICT, 1'b0);
    wait_drain("after BIST and reload");
    check_dropped(expected_drops, "after BIST and reload");
  endtask

  // MAIN
  initial begin
    realtime limit;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cand_valid = 1'b0;
    cand_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_clk0 = 1'b0;
    scan_clk1 = 1'b0;
    scan_clk2 = 1'b0;
    scan_clk3 = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    for (int i = 0; i < 65536; i++) begin
      shadow[i] = '0;
      known[i] = 1'b0;
    end
    for (int i = 0; i < SOURCES; i++)
      stim_count[i] = 0;
    write_count[0] = 0;
    write_count[1] = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      finish_run();
    end
    power_on_reset();

    case (test_name)
      "workload":     run_stream(WORKLOAD);
      "random":       run_stream(RANDOM);
      "close":        run_stream(CLOSE);
      "degenerate":   run_stream(DEGENERATE);
      "regs":         run_regs();
      "update":       run_update();
      "core_reset":   run_core_reset();
      "reg_reset":    run_reg_reset();
      "track_reset":  run_track_reset();
      "bist":         run_bist();
      "bist_traffic": run_bist_traffic();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #20ms;
    fail("watchdog: the run did not finish in 20 ms of simulated time");
    finish_run();
  end

endmodule
