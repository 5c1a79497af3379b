// Barisal-XTC top testbench

module xtc_top_tb #(
  // Tiles of the design, its default in sign-off; tests/top/pairing.sh builds a copy of this bench whose
  // design takes this number
  parameter int NUM_TILES = 16
);

  timeunit 1ns;
  timeprecision 1ps;

  // Record modes
  localparam int STRICT = 0;
  localparam int FLEX = 1;
  localparam int PASS = 2;

  // What an m_st beat showed
  localparam int UNSEEN = 0;
  localparam int PROCESSED = 1;
  localparam int PASSED = 2;
  localparam int EITHER = 3;

  // m_cmp state of a record
  localparam int WAITING = 0;
  localparam int MATCHED = 1;
  localparam int SKIPPED = 2;

  // Source modes
  localparam int SOURCE_ALWAYS = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_BURST = 2;

  // Sink modes
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_AFTER_VALID = 2;
  localparam int SINK_ALTERNATE = 3;
  localparam int SINK_STALL = 4;

  // Register operations
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ_WRITE = 2;
  localparam int OP_WRITE_PAIR = 3;

  localparam int PHASE_REQUEST = 0;
  localparam int PHASE_RESPONSE = 1;
  localparam int PHASE_SECOND = 2;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] COLUMNS_ADDRESS = 12'h004;
  localparam logic [11:0] ROWS_ADDRESS = 12'h008;
  localparam logic [11:0] K_ADDRESS = 12'h00C;
  localparam logic [11:0] THRESHOLD0_ADDRESS = 12'h010;
  localparam logic [11:0] THRESHOLD1_ADDRESS = 12'h014;
  localparam logic [11:0] ERROR_ADDRESS = 12'h018;
  localparam logic [11:0] FRAMES_ADDRESS = 12'h01C;
  localparam logic [11:0] PULSES_ADDRESS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5854_4331;

  // ERROR bits
  localparam int SAMPLE_TUSER = 1;
  localparam int SAMPLE_TLAST = 2;
  localparam int RECORD_TUSER = 4;
  localparam int RECORD_TLAST = 8;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Limits from the specification
  localparam int LATENCY_LIMIT = 48;
  localparam int CORE_RESET_MIN = 4;
  localparam int AXI_RESET_MIN = 2;

  // Cycles that an offered beat may wait with both sinks ready
  localparam int STALL_LIMIT = 1000;

  // Port register, eight cycles of tile reset and the TREADY register after release
  localparam int READY_AFTER_RESET = 10;

  localparam int SCAN_CHAINS = 2 * NUM_TILES + 5;
  localparam int LOAD_DEPTH = 4096;
  localparam int AXI_TIMEOUT = 64;

  // Ports of the design
  logic                   core_clk;
  logic                   axi_clk;
  logic                   core_rst_n;
  logic                   axi_rst_n;
  logic [47:0]            s_smp_tdata;
  logic                   s_smp_tvalid;
  logic                   s_smp_tready;
  logic                   s_smp_tlast;
  logic                   s_smp_tuser;
  logic [511:0]           s_st_tdata;
  logic                   s_st_tvalid;
  logic                   s_st_tready;
  logic                   s_st_tlast;
  logic                   s_st_tuser;
  logic [511:0]           m_st_tdata;
  logic                   m_st_tvalid;
  logic                   m_st_tready;
  logic                   m_st_tlast;
  logic                   m_st_tuser;
  logic [51:0]            m_cmp_tdata;
  logic                   m_cmp_tvalid;
  logic                   m_cmp_tready;
  logic                   m_cmp_tlast;
  logic                   m_cmp_tuser;
  logic [11:0]            s_axil_awaddr;
  logic                   s_axil_awvalid;
  logic                   s_axil_awready;
  logic [31:0]            s_axil_wdata;
  logic [3:0]             s_axil_wstrb;
  logic                   s_axil_wvalid;
  logic                   s_axil_wready;
  logic [1:0]             s_axil_bresp;
  logic                   s_axil_bvalid;
  logic                   s_axil_bready;
  logic [11:0]            s_axil_araddr;
  logic                   s_axil_arvalid;
  logic                   s_axil_arready;
  logic [31:0]            s_axil_rdata;
  logic [1:0]             s_axil_rresp;
  logic                   s_axil_rvalid;
  logic                   s_axil_rready;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Frames of the case library in the order they are streamed
  typedef struct {
    int case_index;
    int frame;
    int columns;
    int rows;
    int k;
    int threshold0;
    int threshold1;
    int sample_first;
    int sample_count;
    int record_first;
    int record_count;
    bit released;
    int error_before;
    bit reset_before;
    int sample_break;
  } play_t;

  typedef struct {
    int          play;
    bit          start;
    bit          last;
    bit          user;
    logic [47:0] data;
  } sample_t;

  typedef struct {
    int           play;
    int           beat;
    bit           start;
    bit           last;
    bit           user;
    logic [511:0] data;
    logic [511:0] expected;
    bit           expected_last;
    bit           expected_user;
    logic [51:0]  compensated;
    logic [1:0]   pulse;
    int           mode;
    bit           accepted;
    int           order;
    longint       accept_cycle;
    longint       stall_mark;
    int           effective;
    bit           lost;
    bit           cut;
    int           seen;
    longint       seen_cycle;
    int           compensated_state;
    longint       compensated_cycle;
    bit           complete;
  } record_t;

  typedef struct {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    bit          check_data;
    logic [31:0] read_data;
    int          address_delay;
    int          data_delay;
    int          ready_delay;
    logic [31:0] second_data;
  } axi_op_t;

  // A sample beat and a record beat held back and offered a set number of edges apart, or at least that many
  typedef struct {
    int sample;
    int record;
    int offset;
    bit exact;
  } meet_t;

  // Run state; the monitor and driver wait for the bench's own initialisation
  bit     running = 1'b0;
  string  test_name;
  longint cycle;
  longint cycle_limit;
  bit     axi_edge;
  logic   armed;
  bit     failed;
  logic   core_low_previous;
  logic   axi_low_previous;
  real    period_ns;
  real    high_ns;
  real    low_ns;
  real    quarter_ns;

  // Case library
  string        case_names [$];
  int           case_frames [$];
  int           case_first_frame [$];
  int           frame_columns [$];
  int           frame_rows [$];
  int           frame_k [$];
  int           frame_threshold0 [$];
  int           frame_threshold1 [$];
  int           frame_first_beat [$];
  logic [47:0]  library_samples [$];
  logic [511:0] library_state_in [$];
  logic [511:0] library_state_out [$];
  logic [51:0]  library_compensated [$];
  logic [3:0]   library_pulse [$];
  logic [511:0] load_wide [LOAD_DEPTH];
  logic [51:0]  load_narrow [LOAD_DEPTH];

  // Streams
  play_t   plays [$];
  sample_t samples [$];
  record_t records [$];
  longint  sample_cycle [$];

  // Scoreboard
  int     accepted [$];
  int     state_pointer;
  int     compensated_pointer;
  int     done_pointer;
  longint stall_count;
  longint max_latency;
  int     latency_checked;
  int     state_beats;
  int     compensated_beats;
  int     samples_accepted;
  int     records_accepted;
  int     records_lost;
  int     records_passed;
  int     abandoned_play;
  bit     record_discard;
  int     pass_wait;
  int     progress_wait;

  // Handshakes seen by the monitor
  longint      core_release_cycle;
  bit          watch_ready;
  int          core_low_count;
  int          axi_low_count;
  bit          sample_taken;
  bit          record_taken;
  bit          state_valid_seen;
  bit          state_taken;
  bit          compensated_valid_seen;
  bit          compensated_taken;
  bit          aw_taken;
  bit          w_taken;
  bit          b_taken;
  bit          ar_taken;
  bit          r_taken;
  logic [1:0]  b_response;
  logic [1:0]  r_response;
  logic [31:0] r_data;
  longint      aw_cycle;
  longint      w_cycle;
  longint      ar_cycle;

  // Register agent
  logic [31:0] shadow [9];
  axi_op_t     axi_queue [$];
  axi_op_t     axi_op;
  bit          axi_busy;
  bit          writer_enable;
  int          axi_phase;
  int          axi_wait;
  bit          axi_address_done;
  bit          axi_data_done;
  bit          axi_read_done;
  int          axi_completed;
  int          axi_aborts;
  longint      axi_write_cycle;
  longint      axi_read_cycle;
  logic [31:0] axi_last_data;
  longint      axi_finish_cycle;
  longint      axi_previous_finish;
  bit          release_op_valid;
  axi_op_t     release_op;

  // Sources
  int sample_mode;
  int record_mode;
  int sample_percent;
  int record_percent;
  int burst_length;
  int burst_gap;
  int sample_burst_left;
  int sample_gap_left;
  int record_burst_left;
  int record_gap_left;
  bit sources_enable;
  int sample_next;
  int sample_offered;
  bit sample_valid;
  int record_next;
  int record_offered;
  bit record_valid;
  int resync_play;
  bit resync_jump;
  bit resync_pending;

  // Beats that meet
  meet_t  meets [$];
  bit     meet_sample_go;
  bit     meet_record_go;
  longint meet_cycle;

  // Sinks
  int     state_sink;
  int     compensated_sink;
  int     state_percent;
  int     compensated_percent;
  longint state_stall_start;
  longint state_stall_end;
  longint compensated_stall_start;
  longint compensated_stall_end;

  // Resets
  bit core_reset_request;
  bit core_reset_aligned;
  int core_reset_length;
  bit core_reset_active;
  bit axi_reset_request;
  bit axi_reset_aligned;
  bit axi_reset_late_release;
  int axi_reset_length;
  bit axi_reset_active;
  bit axi_release_pending;

  xtc_top dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .s_smp_tdata    (s_smp_tdata),
    .s_smp_tvalid   (s_smp_tvalid),
    .s_smp_tready   (s_smp_tready),
    .s_smp_tlast    (s_smp_tlast),
    .s_smp_tuser    (s_smp_tuser),
    .s_st_tdata     (s_st_tdata),
    .s_st_tvalid    (s_st_tvalid),
    .s_st_tready    (s_st_tready),
    .s_st_tlast     (s_st_tlast),
    .s_st_tuser     (s_st_tuser),
    .m_st_tdata     (m_st_tdata),
    .m_st_tvalid    (m_st_tvalid),
    .m_st_tready    (m_st_tready),
    .m_st_tlast     (m_st_tlast),
    .m_st_tuser     (m_st_tuser),
    .m_cmp_tdata    (m_cmp_tdata),
    .m_cmp_tvalid   (m_cmp_tvalid),
    .m_cmp_tready   (m_cmp_tready),
    .m_cmp_tlast    (m_cmp_tlast),
    .m_cmp_tuser    (m_cmp_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Protocol checkers
  logic sample_fault;
  logic state_in_fault;
  logic state_out_fault;
  logic compensated_fault;
  logic register_fault;
  logic port_fault;

  xtc_stream_checker #(.WIDTH(48), .NAME("s_smp")) sample_checker (
    .clk    (core_clk),
    .enable (armed),
    .valid  (s_smp_tvalid),
    .ready  (s_smp_tready),
    .last   (s_smp_tlast),
    .user   (s_smp_tuser),
    .data   (s_smp_tdata),
    .fault  (sample_fault)
  );

  // The memory controller shares core_rst_n and withdraws its beat in a core reset
  xtc_stream_checker #(.WIDTH(512), .NAME("s_st")) state_in_checker (
    .clk    (core_clk),
    .enable (armed && core_rst_n),
    .valid  (s_st_tvalid),
    .ready  (s_st_tready),
    .last   (s_st_tlast),
    .user   (s_st_tuser),
    .data   (s_st_tdata),
    .fault  (state_in_fault)
  );

  xtc_stream_checker #(.WIDTH(512), .NAME("m_st")) state_out_checker (
    .clk    (core_clk),
    .enable (armed && core_rst_n),
    .valid  (m_st_tvalid),
    .ready  (m_st_tready),
    .last   (m_st_tlast),
    .user   (m_st_tuser),
    .data   (m_st_tdata),
    .fault  (state_out_fault)
  );

  xtc_stream_checker #(.WIDTH(52), .NAME("m_cmp")) compensated_checker (
    .clk    (core_clk),
    .enable (armed && core_rst_n),
    .valid  (m_cmp_tvalid),
    .ready  (m_cmp_tready),
    .last   (m_cmp_tlast),
    .user   (m_cmp_tuser),
    .data   (m_cmp_tdata),
    .fault  (compensated_fault)
  );

  xtc_axil_checker register_checker (
    .clk     (axi_clk),
    .rst_n   (axi_rst_n),
    .enable  (armed),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .bresp   (s_axil_bresp),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .fault   (register_fault)
  );

  // Keep the core ports closed from the edge after core_rst_n is first sampled low
  core_ports_closed : assert property (@(posedge core_clk) disable iff (!armed)
    !$past(core_rst_n) |-> !(s_smp_tready || s_st_tready || m_st_tvalid || m_cmp_tvalid))
  else begin
    $display("BENCH FAIL %0s: core port open while core_rst_n was low (cycle %0d): s_smp_tready %0b s_st_tready %0b m_st_tvalid %0b m_cmp_tvalid %0b",
             test_name, cycle, s_smp_tready, s_st_tready, m_st_tvalid, m_cmp_tvalid);
    port_fault = 1'b1;
  end

  // End the run on the first protocol fault
  always @(posedge core_clk) begin
    if (armed && (sample_fault || state_in_fault || state_out_fault || compensated_fault || register_fault
                  || port_fault)) begin
      failed = 1'b1;
      $finish;
    end
  end

  // Clocks
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    quarter_ns = (period_ps / 4) / 1000.0;
    core_clk = 1'b0;
    axi_clk = 1'b0;

    // Toggle axi_clk on every core_clk rise, so it rises with every other one
    forever begin
      #(low_ns);
      axi_clk = !axi_clk;
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // Report the first failure and end the run; the calling process stops here
  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %0s: %0s (cycle %0d)", test_name, message, cycle);
    end
    $finish;
    wait (1'b0);
  endtask

  task automatic note(string message);
    $display("[%0d] %0s", cycle, message);
  endtask

  function automatic int signed_value(string text);
    if (text.len() > 1 && text.substr(0, 0) == "-") begin
      return -text.substr(1, text.len() - 1).atoi();
    end
    return text.atoi();
  endfunction

  // Settings key of one frame, such as k3 or threshold0_3; -1 for any other key
  function automatic int frame_of_key(string key, string stem);
    string tail;
    if (key.len() <= stem.len() || key.substr(0, stem.len() - 1) != stem) begin
      return -1;
    end
    tail = key.substr(stem.len(), key.len() - 1);
    for (int i = 0; i < tail.len(); i++) begin
      if (tail[i] < "0" || tail[i] > "9") begin
        return -1;
      end
    end
    return tail.atoi();
  endfunction

  // Load a case written by the model's generator
  task automatic load_case(input string name, output int index);
    string directory;
    string key;
    string value;
    int    fd;
    int    beats;
    int    frames;
    int    total;
    int    frame;
    int    settings [5][256];
    string stems [5];
    index = -1;
    foreach (case_names[i]) begin
      if (case_names[i] == name) begin
        index = i;
      end
    end
    if (index >= 0) begin
      return;
    end

    // Read the settings of every frame from the manifest
    directory = {"tests/cases/", name, "/"};
    fd = $fopen({directory, "manifest.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", directory, "manifest.txt"});
    end
    stems = '{"columns", "rows", "k", "threshold0_", "threshold1_"};
    foreach (settings[i, j]) begin
      settings[i][j] = -10000;
    end
    beats = -1;
    frames = 0;
    while ($fscanf(fd, "%s = %s\n", key, value) == 2) begin
      if (key == "beats") beats = value.atoi();
      if (key == "frames") frames = value.atoi();
      foreach (stems[i]) begin
        frame = frame_of_key(key, stems[i]);
        if (frame >= 0 && frame < 256) begin
          settings[i][frame] = signed_value(value);
        end
      end
    end
    $fclose(fd);
    if (beats <= 0 || beats > LOAD_DEPTH || frames <= 0 || frames > 256) begin
      fail({"manifest of ", name, " has no valid beat or frame count"});
    end

    index = case_names.size();
    case_names.push_back(name);
    case_frames.push_back(frames);
    case_first_frame.push_back(frame_columns.size());
    total = 0;
    for (int f = 0; f < frames; f++) begin
      if (settings[0][f] < 16 || settings[0][f] > 4096 || settings[1][f] < 2 || settings[1][f] > 3072
          || settings[2][f] < 4 || settings[2][f] > 10 || settings[3][f] < -2048 || settings[3][f] > 2047
          || settings[4][f] < -2048 || settings[4][f] > 2047) begin
        fail($sformatf("manifest of %0s has no valid settings for frame %0d", name, f));
      end
      frame_columns.push_back(settings[0][f]);
      frame_rows.push_back(settings[1][f]);
      frame_k.push_back(settings[2][f]);
      frame_threshold0.push_back(settings[3][f]);
      frame_threshold1.push_back(settings[4][f]);
      frame_first_beat.push_back(library_samples.size() + total);
      total += settings[0][f] * settings[1][f] / 2;
    end
    if (total != beats) begin
      fail($sformatf("manifest of %0s gives %0d beats, its frames %0d", name, beats, total));
    end

    // Read the beats
    $readmemh({directory, "samples.hex"}, load_narrow, 0, beats - 1);
    for (int i = 0; i < beats; i++) library_samples.push_back(load_narrow[i][47:0]);
    $readmemh({directory, "cmp_out.hex"}, load_narrow, 0, beats - 1);
    for (int i = 0; i < beats; i++) library_compensated.push_back(load_narrow[i]);
    $readmemh({directory, "pulse.hex"}, load_narrow, 0, beats - 1);
    for (int i = 0; i < beats; i++) library_pulse.push_back(load_narrow[i][3:0]);
    $readmemh({directory, "state_in.hex"}, load_wide, 0, beats - 1);
    for (int i = 0; i < beats; i++) library_state_in.push_back(load_wide[i]);
    $readmemh({directory, "state_out.hex"}, load_wide, 0, beats - 1);
    for (int i = 0; i < beats; i++) library_state_out.push_back(load_wide[i]);
    note($sformatf("loaded case %0s: %0d frames, %0d beats", name, frames, beats));
  endtask

  // Append one frame of a case to both streams
  task automatic add_play(input int case_index, input int frame, input int sample_limit = -1,
                          input int record_limit = -1);
    play_t   play;
    sample_t sample;
    record_t record;
    int      beats;
    int      row_beats;
    int      base;
    play.case_index = case_index;
    play.frame = frame;
    play.columns = frame_columns[case_first_frame[case_index] + frame];
    play.rows = frame_rows[case_first_frame[case_index] + frame];
    play.k = frame_k[case_first_frame[case_index] + frame];
    play.threshold0 = frame_threshold0[case_first_frame[case_index] + frame];
    play.threshold1 = frame_threshold1[case_first_frame[case_index] + frame];
    play.released = 1'b1;
    play.error_before = -1;
    play.reset_before = 1'b0;
    play.sample_break = -1;
    beats = play.rows * play.columns / 2;
    row_beats = play.columns / 2;
    base = frame_first_beat[case_first_frame[case_index] + frame];
    if (sample_limit < 0) sample_limit = beats;
    if (record_limit < 0) record_limit = beats;

    play.sample_first = samples.size();
    play.sample_count = sample_limit;
    for (int i = 0; i < sample_limit; i++) begin
      sample.play = plays.size();
      sample.start = i == 0;
      sample.last = i % row_beats == row_beats - 1;
      sample.user = i == 0;
      sample.data = library_samples[base + i];
      samples.push_back(sample);
      sample_cycle.push_back(-1);
    end

    play.record_first = records.size();
    play.record_count = record_limit;
    for (int i = 0; i < record_limit; i++) begin
      record = '{default: 0};
      record.play = plays.size();
      record.beat = i;
      record.start = i == 0;
      record.last = i % row_beats == row_beats - 1;
      record.user = i == 0;
      record.data = library_state_in[base + i];
      record.expected = library_state_out[base + i];
      record.expected_last = record.last;
      record.expected_user = record.user;
      record.compensated = library_compensated[base + i];
      record.pulse = library_pulse[base + i][1:0];
      record.mode = STRICT;
      record.order = -1;
      record.accept_cycle = -1;
      records.push_back(record);
    end
    plays.push_back(play);
  endtask

  // Append sample beats beyond the end of a frame
  task automatic add_extra_samples(input int play, input int count);
    sample_t sample;
    for (int i = 0; i < count; i++) begin
      sample.play = play;
      sample.start = 1'b0;
      sample.last = 1'b0;
      sample.user = 1'b0;
      sample.data = 48'h0A5_5A0_123_321 + 48'(i);
      samples.push_back(sample);
      sample_cycle.push_back(-1);
    end
    plays[play].sample_count += count;
  endtask

  // Append surplus record beats after a frame, each a copy of its last record without tlast
  task automatic add_extra_records(input int play, input int count);
    record_t record;
    int      last;
    last = plays[play].record_first + plays[play].record_count - 1;
    for (int i = 0; i < count; i++) begin
      record = '{default: 0};
      record.play = play;
      record.beat = plays[play].record_count;
      record.data = records[last].data;
      record.expected = records[last].data;
      record.mode = PASS;
      record.order = -1;
      record.accept_cycle = -1;
      records.push_back(record);
      plays[play].record_count++;
    end
  endtask

  // Set the mode of a span of a frame's records
  task automatic mark_records(input int play, input int first, input int last, input int mode);
    for (int j = first; j <= last; j++) begin
      records[plays[play].record_first + j].mode = mode;
    end
  endtask

  // Mark the records of a frame whose sample stream breaks at one beat
  task automatic expect_sample_break(input int play, input int beat);
    int row_beats;
    int south;
    row_beats = plays[play].columns / 2;
    plays[play].sample_break = plays[play].sample_first + beat;
    for (int j = 0; j < plays[play].record_count; j++) begin
      south = (j / row_beats + 1) * row_beats + j % row_beats;
      if (j / row_beats == plays[play].rows - 1 || south >= beat) begin
        records[plays[play].record_first + j].mode = PASS;
      end else begin
        records[plays[play].record_first + j].mode = FLEX;
      end
    end
  endtask

  // Mark the records of a frame whose record stream breaks at one beat, which goes back unchanged too
  task automatic expect_record_break(input int play, input int beat);
    mark_records(play, beat, plays[play].record_count - 1, PASS);
  endtask

  function automatic string describe(int i);
    return $sformatf("play %0d (%0s frame %0d) record beat %0d", records[i].play,
                     case_names[plays[records[i].play].case_index], plays[records[i].play].frame,
                     records[i].beat);
  endfunction

  function automatic string mode_name(int mode);
    case (mode)
      STRICT: return "updated";
      PASS: return "passed";
      default: return "updated or passed";
    endcase
  endfunction

  // A record taken after the edge that took its frame's offending sample beat goes back unchanged
  function automatic bit passes_now(int i);
    int break_index;
    if (records[i].mode != FLEX) begin
      return records[i].mode == PASS;
    end
    break_index = plays[records[i].play].sample_break;
    return break_index >= 0 && sample_cycle[break_index] >= 0 && sample_cycle[break_index] < cycle;
  endfunction

  // Accept a record beat
  task automatic accept_record(input int i);
    records[i].accepted = 1'b1;
    records[i].order = accepted.size();
    records[i].accept_cycle = cycle;
    records[i].stall_mark = stall_count;
    records[i].effective = records[i].mode;
    if (passes_now(i)) begin
      records[i].effective = PASS;
    end
    records[i].seen = UNSEEN;
    records[i].compensated_state = WAITING;

    // Pass records after a core reset until the next start of frame
    if (record_discard) begin
      if (records[i].user) begin
        record_discard = 1'b0;
      end else begin
        records[i].effective = PASS;
      end
    end
    accepted.push_back(i);
    records_accepted++;
  endtask

  // Close a record once every beat it owes has been seen
  task automatic settle_record(input int i);
    longint finish;
    longint latency;
    bit     owes_compensated;
    if (records[i].complete || records[i].seen == UNSEEN) begin
      return;
    end
    owes_compensated = records[i].seen == PROCESSED;
    if (owes_compensated && records[i].compensated_state != MATCHED) begin
      return;
    end
    records[i].complete = 1'b1;

    // Time only the m_st beat where the data cannot tell whether an m_cmp beat is owed
    finish = records[i].seen_cycle;
    if (owes_compensated && records[i].compensated_cycle > finish) begin
      finish = records[i].compensated_cycle;
    end
    latency = finish - records[i].accept_cycle;

    // Hold the latency bound wherever no sink stalled during the record's life
    if (records[i].stall_mark == stall_count) begin
      latency_checked++;
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("%0s took %0d cycles from s_st to its outputs, above %0d", describe(i), latency,
                       LATENCY_LIMIT));
      end
    end
  endtask

  // Check one m_st beat
  task automatic check_state_beat();
    int i;
    bit updated;
    bit unchanged;
    while (state_pointer < accepted.size() && records[accepted[state_pointer]].lost) begin
      state_pointer++;
    end
    if (state_pointer >= accepted.size()) begin
      fail($sformatf("m_st beat with no record outstanding: tuser %0b tlast %0b data %h", m_st_tuser, m_st_tlast,
                     m_st_tdata));
    end
    i = accepted[state_pointer];
    state_pointer++;
    state_beats++;
    updated = m_st_tdata == records[i].expected
              && ({m_st_tuser, m_st_tlast} == {records[i].expected_user, records[i].expected_last}
                  || (records[i].effective == FLEX && {m_st_tuser, m_st_tlast} == {records[i].user, records[i].last}));
    unchanged = m_st_tdata == records[i].data && {m_st_tuser, m_st_tlast} == {records[i].user, records[i].last};
    if ((records[i].effective == STRICT && !updated) || (records[i].effective == PASS && !unchanged)
        || (records[i].effective == FLEX && !updated && !unchanged)) begin
      $display("  expected %0s record", mode_name(records[i].effective));
      if (records[i].effective != PASS) begin
        $display("  updated   %h tuser %0b tlast %0b", records[i].expected, records[i].expected_user,
                 records[i].expected_last);
      end
      if (records[i].effective != STRICT) begin
        $display("  unchanged %h tuser %0b tlast %0b", records[i].data, records[i].user, records[i].last);
      end
      $display("  got       %h tuser %0b tlast %0b", m_st_tdata, m_st_tuser, m_st_tlast);
      fail($sformatf("m_st mismatch at %0s, accepted in cycle %0d", describe(i), records[i].accept_cycle));
    end
    records[i].seen_cycle = cycle;
    if (records[i].effective == STRICT || (updated && !unchanged)) begin
      records[i].seen = PROCESSED;
    end else if (records[i].effective == PASS || !updated) begin
      records[i].seen = PASSED;
      records_passed++;
    end else begin
      records[i].seen = EITHER;
    end

    // Issue no pair of a frame once it was abandoned
    if (records[i].effective == FLEX && records[i].seen == PASSED) begin
      abandoned_play = records[i].play;
    end
    if (records[i].effective == FLEX && records[i].seen == PROCESSED && abandoned_play == records[i].play) begin
      fail($sformatf("%0s came back updated after an earlier record of its frame was passed", describe(i)));
    end
    if (records[i].seen == PASSED && records[i].compensated_state == MATCHED) begin
      fail($sformatf("%0s was passed but an m_cmp beat matched it", describe(i)));
    end
    if (records[i].seen == PROCESSED && records[i].compensated_state == SKIPPED) begin
      fail($sformatf("%0s was updated but its m_cmp beat is missing", describe(i)));
    end
    settle_record(i);
  endtask

  // Check one m_cmp beat against the records in acceptance order
  task automatic check_compensated_beat();
    int i;
    bit flags;
    compensated_beats++;
    forever begin
      if (compensated_pointer >= accepted.size()) begin
        fail($sformatf("m_cmp beat with no updated record outstanding: tuser %0b tlast %0b data %h", m_cmp_tuser,
                       m_cmp_tlast, m_cmp_tdata));
      end
      i = accepted[compensated_pointer];
      flags = {m_cmp_tuser, m_cmp_tlast} == {records[i].expected_user, records[i].expected_last}
              || (records[i].effective == FLEX && {m_cmp_tuser, m_cmp_tlast} == {records[i].user, records[i].last});
      if (records[i].effective != PASS && records[i].seen != PASSED && m_cmp_tdata == records[i].compensated
          && flags) begin
        records[i].compensated_state = MATCHED;
        records[i].compensated_cycle = cycle;
        compensated_pointer++;
        settle_record(i);
        return;
      end

      // Step over records that owe no m_cmp beat
      if (records[i].effective == PASS || records[i].cut
          || (records[i].effective == FLEX && records[i].seen != PROCESSED)) begin
        records[i].compensated_state = SKIPPED;
        compensated_pointer++;
        continue;
      end
      $display("  expected %h tuser %0b tlast %0b", records[i].compensated, records[i].expected_user,
               records[i].expected_last);
      $display("  got      %h tuser %0b tlast %0b", m_cmp_tdata, m_cmp_tuser, m_cmp_tlast);
      fail($sformatf("m_cmp mismatch at %0s, accepted in cycle %0d", describe(i), records[i].accept_cycle));
    end
  endtask

  // Fail as soon as the oldest record outstanding is later than the bound with both sinks ready
  task automatic check_outstanding();
    int j;
    int i;
    j = state_pointer;
    while (j < accepted.size() && records[accepted[j]].lost) begin
      j++;
    end
    if (j < accepted.size()) begin
      i = accepted[j];
      if (records[i].stall_mark == stall_count && cycle - records[i].accept_cycle > LATENCY_LIMIT) begin
        fail($sformatf("%0s not back on m_st %0d cycles after its handshake, with both sinks ready", describe(i),
                       cycle - records[i].accept_cycle));
      end
    end

    // Records of an abandoned frame need no window, so nothing but a sink may hold them back
    if (armed && core_rst_n && s_st_tvalid && !s_st_tready && m_st_tready && m_cmp_tready && record_valid
        && passes_now(record_offered)) begin
      pass_wait++;
    end else begin
      pass_wait = 0;
    end
    if (pass_wait >= STALL_LIMIT) begin
      fail($sformatf("s_st_tready low for %0d cycles while %0s waits to be passed", pass_wait,
                     describe(record_offered)));
    end

    // Offered beats must move while both sinks are ready
    if (armed && core_rst_n && (s_smp_tvalid || s_st_tvalid) && m_st_tready && m_cmp_tready
        && !(s_smp_tvalid && s_smp_tready) && !(s_st_tvalid && s_st_tready) && !state_taken && !compensated_taken) begin
      progress_wait++;
    end else begin
      progress_wait = 0;
    end
    if (progress_wait >= STALL_LIMIT) begin
      fail($sformatf("no handshake for %0d cycles with %0s offered and both sinks ready", progress_wait,
                     s_st_tvalid ? describe(record_offered) : "a sample beat"));
    end
  endtask

  // Choose where both streams pick up again after a core reset
  task automatic resync_sources();
    int sample_index;
    int record_index;
    int sample_play;
    int record_play;
    sample_index = sample_valid ? sample_offered : sample_next;
    record_index = record_valid ? record_offered : record_next;
    sample_play = plays.size();
    record_play = plays.size();
    if (sample_index < samples.size()) begin
      sample_play = samples[sample_index].play + (samples[sample_index].start ? 0 : 1);
    end
    if (record_index < records.size()) begin
      record_play = records[record_index].play + (records[record_index].start ? 0 : 1);
    end
    resync_play = sample_play > record_play ? sample_play : record_play;
    resync_pending = 1'b1;
    note($sformatf("both streams pick up at play %0d (records at once, samples %0s)", resync_play,
                   resync_jump ? "at once" : "after the frame in progress"));
  endtask

  // Drop what was inside the block when a core reset arrived
  task automatic cut_in_flight();
    int first;
    int lost;
    first = state_pointer < compensated_pointer ? state_pointer : compensated_pointer;
    lost = 0;
    for (int j = first; j < accepted.size(); j++) begin
      records[accepted[j]].cut = 1'b1;
      if (j >= state_pointer && !records[accepted[j]].lost) begin
        records[accepted[j]].lost = 1'b1;
        records[accepted[j]].complete = 1'b1;
        lost++;
      end
      if (records[accepted[j]].seen == PROCESSED && records[accepted[j]].compensated_state != MATCHED) begin
        records[accepted[j]].complete = 1'b1;
      end
    end
    records_lost += lost;
    state_pointer = accepted.size();
    compensated_pointer = accepted.size();
    record_discard = 1'b1;
    counter_mark = accepted.size();
    frames_base = 0;
    pulses_base = 0;
    note($sformatf("core reset sampled: %0d records in flight dropped", lost));
    resync_sources();
  endtask

  // Register shadow
  task automatic shadow_defaults();
    shadow[0] = ID_VALUE;
    shadow[1] = 32'd4096;
    shadow[2] = 32'd3072;
    shadow[3] = 32'd6;
    shadow[4] = 32'd2047;
    shadow[5] = 32'd2047;
    shadow[6] = 32'd0;
    shadow[7] = 32'd0;
    shadow[8] = 32'd0;
  endtask

  // Monitor: samples every port on the core_clk edge
  always @(posedge core_clk) begin
    if (running) begin
      monitor_edge();
    end
  end

  task automatic monitor_edge();
    cycle = cycle + 1;
    axi_edge = axi_clk;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
    end

    // Count cycles in which a sink held back
    if (!m_st_tready || !m_cmp_tready) begin
      stall_count++;
    end

    // Inputs
    if (s_smp_tvalid && s_smp_tready) begin
      sample_cycle[sample_offered] = cycle;
      sample_taken = 1'b1;
      samples_accepted++;
    end
    if (s_st_tvalid && s_st_tready) begin
      accept_record(record_offered);
      record_taken = 1'b1;
    end

    // Outputs, judged once the power-on reset has acted
    state_valid_seen = armed && m_st_tvalid;
    state_taken = armed && m_st_tvalid && m_st_tready;
    compensated_valid_seen = armed && m_cmp_tvalid;
    compensated_taken = armed && m_cmp_tvalid && m_cmp_tready;
    if (state_taken) begin
      check_state_beat();
    end
    if (compensated_taken) begin
      check_compensated_beat();
    end
    check_outstanding();

    // Core reset
    if (!core_rst_n) begin
      core_low_count++;
      if (!core_low_previous && armed) begin
        cut_in_flight();
      end
    end
    if (core_rst_n && core_low_previous) begin
      core_release_cycle = cycle;
      watch_ready = armed;
      if (armed) begin
        note($sformatf("first cycle after core_rst_n: sample beat %0s, record beat %0s, register access %0s",
                       s_smp_tvalid ? "offered" : "not offered", s_st_tvalid ? "offered" : "not offered",
                       s_axil_arvalid || s_axil_awvalid ? "offered" : "not offered"));
      end
    end
    if (watch_ready && s_smp_tready) begin
      watch_ready = 1'b0;
      note($sformatf("s_smp_tready high %0d cycles after core_rst_n rose", cycle - core_release_cycle));
    end
    if (watch_ready && cycle - core_release_cycle >= READY_AFTER_RESET) begin
      fail($sformatf("s_smp_tready still low %0d cycles after core_rst_n rose", cycle - core_release_cycle));
    end
    core_low_previous = !core_rst_n;

    // Register port
    if (axi_edge) begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_taken = 1'b1;
        aw_cycle = cycle;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_taken = 1'b1;
        w_cycle = cycle;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        b_taken = 1'b1;
        b_response = s_axil_bresp;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_taken = 1'b1;
        ar_cycle = cycle;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        r_taken = 1'b1;
        r_response = s_axil_rresp;
        r_data = s_axil_rdata;
      end
      if (!axi_rst_n) begin
        axi_low_count++;
        if (!axi_low_previous) begin
          shadow_defaults();
        end
      end
      axi_low_previous = !axi_rst_n;
    end
  endtask

  function automatic bit settings_match(int p);
    return shadow[1] == 32'(plays[p].columns) && shadow[2] == 32'(plays[p].rows) && shadow[3] == 32'(plays[p].k)
           && shadow[4] == 32'(plays[p].threshold0) && shadow[5] == 32'(plays[p].threshold1);
  endfunction

  function automatic bit is_setting(logic [11:0] address);
    return address[11:2] >= 10'd1 && address[11:2] <= 10'd5;
  endfunction

  // A settings write in flight would race the copy taken at the start of frame
  function automatic bit settings_write_pending();
    if (axi_busy && axi_op.kind != OP_READ && is_setting(axi_op.address)) begin
      return 1'b1;
    end
    foreach (axi_queue[i]) begin
      if (axi_queue[i].kind != OP_READ && is_setting(axi_queue[i].address)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The frame whose settings the register file must hold next
  function automatic int writer_target();
    int index;
    if (resync_pending) begin
      return resync_play < plays.size() ? resync_play : -1;
    end
    index = sample_valid ? sample_offered : sample_next;
    if (index >= samples.size()) begin
      return -1;
    end
    if (samples[index].start) begin
      return samples[index].play;
    end
    return samples[index].play + 1 < plays.size() ? samples[index].play + 1 : -1;
  endfunction

  function automatic axi_op_t make_op(int kind, logic [11:0] address, logic [31:0] data, logic [1:0] response);
    axi_op_t op;
    op = '{default: 0};
    op.kind = kind;
    op.address = address;
    op.data = data;
    op.strobe = 4'hF;
    op.response = response;
    return op;
  endfunction

  // Queue the next settings write for the frame about to start
  task automatic writer_step();
    int          p;
    logic [31:0] wanted [6];
    p = writer_target();
    if (p < 0) begin
      return;
    end
    wanted[0] = 32'd0;
    wanted[1] = 32'(plays[p].columns);
    wanted[2] = 32'(plays[p].rows);
    wanted[3] = 32'(plays[p].k);
    wanted[4] = 32'(plays[p].threshold0);
    wanted[5] = 32'(plays[p].threshold1);
    for (int index = 1; index <= 5; index++) begin
      if (shadow[index] != wanted[index]) begin
        axi_queue.push_back(make_op(OP_WRITE, 12'(index * 4), wanted[index], OKAY));
        return;
      end
    end
  endtask

  // Start one register operation
  task automatic axi_start();
    axi_op = axi_queue.pop_front();
    axi_previous_finish = axi_finish_cycle;
    axi_busy = 1'b1;
    axi_phase = PHASE_REQUEST;
    axi_wait = 0;
    axi_address_done = 1'b0;
    axi_data_done = 1'b0;
    axi_read_done = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    b_taken = 1'b0;
    ar_taken = 1'b0;
    r_taken = 1'b0;
    s_axil_awaddr = axi_op.address;
    s_axil_wdata = axi_op.data;
    s_axil_wstrb = axi_op.strobe;
    s_axil_araddr = axi_op.address;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awvalid = axi_op.kind != OP_READ && axi_op.address_delay == 0;
    s_axil_wvalid = axi_op.kind != OP_READ && axi_op.data_delay == 0;
    s_axil_arvalid = axi_op.kind == OP_READ || axi_op.kind == OP_READ_WRITE;
    axi_read_done = !s_axil_arvalid;
  endtask

  // Finish a register operation and check its response
  task automatic axi_finish();
    int index;
    index = int'(axi_op.address[11:2]);
    if (axi_op.kind != OP_READ) begin
      if (b_response != axi_op.response) begin
        fail($sformatf("write of %h to %h answered %0d, expected %0d", axi_op.kind == OP_WRITE_PAIR
                       ? axi_op.second_data : axi_op.data, axi_op.address, b_response, axi_op.response));
      end
      if (b_response == OKAY && index >= 1 && index <= 5) begin
        shadow[index] = axi_op.kind == OP_WRITE_PAIR ? axi_op.second_data : axi_op.data;
      end
    end
    if (axi_op.kind == OP_READ || axi_op.kind == OP_READ_WRITE) begin
      if (r_response != axi_op.response) begin
        fail($sformatf("read of %h answered %0d, expected %0d", axi_op.address, r_response, axi_op.response));
      end
      if (axi_op.check_data && r_data != axi_op.read_data) begin
        fail($sformatf("read of %h returned %h, expected %h", axi_op.address, r_data, axi_op.read_data));
      end
      axi_last_data = r_data;
    end
    axi_busy = 1'b0;
    axi_completed++;
    axi_finish_cycle = cycle;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Drive the register port
  task automatic drive_axi();
    bit wants_write;
    bit wants_read;
    if (!axi_rst_n) begin
      if (axi_busy) begin
        axi_busy = 1'b0;
        axi_aborts++;
      end
      axi_queue.delete();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      return;
    end

    // Advance on the handshakes of the last axi_clk edge
    if (axi_busy && axi_edge) begin
      wants_write = axi_op.kind != OP_READ;
      wants_read = axi_op.kind == OP_READ || axi_op.kind == OP_READ_WRITE;
      if (aw_taken) begin
        s_axil_awvalid = 1'b0;
        axi_address_done = 1'b1;
        aw_taken = 1'b0;
      end
      if (w_taken) begin
        s_axil_wvalid = 1'b0;
        axi_data_done = 1'b1;
        w_taken = 1'b0;
      end
      if (ar_taken) begin
        s_axil_arvalid = 1'b0;
        axi_read_done = 1'b1;
        ar_taken = 1'b0;
      end
      axi_wait++;
      case (axi_phase)
        PHASE_REQUEST: begin
          if (wants_write && !axi_address_done && axi_wait >= axi_op.address_delay) begin
            s_axil_awvalid = 1'b1;
          end
          if (wants_write && !axi_data_done && axi_wait >= axi_op.data_delay) begin
            s_axil_wvalid = 1'b1;
          end
          if ((!wants_write || (axi_address_done && axi_data_done)) && axi_read_done) begin
            axi_phase = PHASE_RESPONSE;
            axi_wait = 0;
            axi_write_cycle = aw_cycle > w_cycle ? aw_cycle : w_cycle;
            axi_read_cycle = ar_cycle;

            // Offer the second write of a pair while the first response waits
            if (axi_op.kind == OP_WRITE_PAIR) begin
              axi_address_done = 1'b0;
              axi_data_done = 1'b0;
              s_axil_wdata = axi_op.second_data;
              s_axil_awvalid = 1'b1;
              s_axil_wvalid = 1'b1;
            end
          end
        end
        PHASE_RESPONSE: begin
          if (axi_wait > axi_op.ready_delay) begin
            s_axil_bready = wants_write && !b_taken;
            s_axil_rready = wants_read && !r_taken;
          end
          if (b_taken) s_axil_bready = 1'b0;
          if (r_taken) s_axil_rready = 1'b0;
          if ((!wants_write || b_taken) && (!wants_read || r_taken)) begin
            if (axi_op.kind == OP_WRITE_PAIR) begin
              if (b_response != OKAY) begin
                fail($sformatf("first write of a pair answered %0d", b_response));
              end
              b_taken = 1'b0;
              axi_phase = PHASE_SECOND;
              axi_wait = 0;
            end else begin
              axi_finish();
            end
          end
        end
        default: begin
          if (axi_address_done && axi_data_done) begin
            s_axil_bready = !b_taken;
          end
          if (b_taken) begin
            s_axil_bready = 1'b0;
            axi_finish();
          end
        end
      endcase
      if (axi_busy && axi_wait > AXI_TIMEOUT + axi_op.ready_delay + axi_op.address_delay + axi_op.data_delay) begin
        fail($sformatf("register access of %h (kind %0d) stuck in phase %0d", axi_op.address, axi_op.kind, axi_phase));
      end
    end

    // Start the next operation
    if (!axi_busy) begin
      if (axi_queue.size() == 0 && writer_enable) begin
        writer_step();
      end
      if (axi_queue.size() > 0) begin
        axi_start();
      end
    end
  endtask

  // Where a stream goes next, after a core reset moved its frame
  function automatic int resync_index(int index, bit is_sample);
    int play;
    int start;
    bit at_start;
    if (!resync_pending) begin
      return index;
    end
    if (resync_play >= plays.size()) begin
      return is_sample ? samples.size() : records.size();
    end
    start = is_sample ? plays[resync_play].sample_first : plays[resync_play].record_first;
    if (index >= start) begin
      return index;
    end

    // Resume the records at a start, as the memory controller does after the reset it shares
    if (resync_jump || !is_sample) begin
      return start;
    end

    // Finish the frame in progress, then skip whole frames
    play = is_sample ? samples[index].play : records[index].play;
    at_start = is_sample ? samples[index].start : records[index].start;
    if (at_start && play < resync_play) begin
      return start;
    end
    return index;
  endfunction

  function automatic bit play_may_start(int p, bit is_sample);
    if (!plays[p].released) begin
      return 1'b0;
    end
    if (is_sample) begin
      return settings_match(p) && !settings_write_pending();
    end
    return 1'b1;
  endfunction

  function automatic bit source_offers(int mode, int percent, ref int burst_left, ref int gap_left);
    case (mode)
      SOURCE_RANDOM: return $urandom_range(99) < percent;
      SOURCE_BURST: begin
        if (burst_left == 0 && gap_left == 0) begin
          gap_left = burst_gap;
          burst_left = burst_length;
        end
        if (gap_left > 0) begin
          gap_left--;
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  // A held beat waits until the meet lets it go
  function automatic bit meet_allows(int index, int held, bit go);
    return index != held || go;
  endfunction

  function automatic bit sample_may_go(int index);
    return !samples[index].start || play_may_start(samples[index].play, 1'b1);
  endfunction

  function automatic bit record_may_go(int index);
    return !records[index].start || play_may_start(records[index].play, 1'b0);
  endfunction

  // Let the two held beats go so that they are taken the asked number of edges apart. The
  // readies come from registers, so at this falling edge they show the next rising edge.
  task automatic drive_meet();
    int     sample_upcoming;
    int     record_upcoming;
    longint apart;
    if (meets.size() == 0) begin
      return;
    end
    sample_upcoming = sample_taken ? sample_offered + 1 : (sample_valid ? sample_offered : sample_next);
    record_upcoming = record_taken ? record_offered + 1 : (record_valid ? record_offered : record_next);

    // Report the edges once both beats are taken
    if (sample_upcoming > meets[0].sample && record_upcoming > meets[0].record) begin
      apart = sample_cycle[meets[0].sample] - records[meets[0].record].accept_cycle;
      if (meets[0].exact ? apart != meets[0].offset
                         : (meets[0].offset < 0 ? apart > meets[0].offset : apart < meets[0].offset)) begin
        fail($sformatf("sample beat %0d taken %0d edges after record beat %0d, not %0d", meets[0].sample, apart,
                       meets[0].record, meets[0].offset));
      end
      note($sformatf("sample beat %0d taken %0d edges after record beat %0d", meets[0].sample, apart,
                     meets[0].record));
      meets.pop_front();
      meet_sample_go = 1'b0;
      meet_record_go = 1'b0;
      return;
    end

    // Let the first beat go once both stand at their places
    if (!meet_sample_go && !meet_record_go) begin
      if (sample_upcoming != meets[0].sample || record_upcoming != meets[0].record
          || !sample_may_go(meets[0].sample) || !record_may_go(meets[0].record)) begin
        return;
      end
      meet_cycle = cycle;
      if (meets[0].offset == 0) begin
        meet_sample_go = s_smp_tready && s_st_tready;
        meet_record_go = meet_sample_go;
      end else if (meets[0].offset > 0) begin
        meet_record_go = s_st_tready;
      end else begin
        meet_sample_go = s_smp_tready;
      end
      return;
    end

    // Let the second go on its edge, or once the first is taken
    if (!meet_sample_go && cycle - meet_cycle >= meets[0].offset
        && (meets[0].exact || record_upcoming > meets[0].record)) begin
      meet_sample_go = 1'b1;
      if (meets[0].exact && !s_smp_tready) begin
        fail($sformatf("s_smp_tready low on the edge meant for sample beat %0d", meets[0].sample));
      end
    end
    if (!meet_record_go && cycle - meet_cycle >= -meets[0].offset
        && (meets[0].exact || sample_upcoming > meets[0].sample)) begin
      meet_record_go = 1'b1;
      if (meets[0].exact && !s_st_tready) begin
        fail($sformatf("s_st_tready low on the edge meant for record beat %0d", meets[0].record));
      end
    end
  endtask

  task automatic drive_samples();
    if (sample_taken) begin
      sample_taken = 1'b0;
      sample_valid = 1'b0;
      sample_next = sample_offered + 1;
      if (sample_burst_left > 0) sample_burst_left--;
    end
    if (!sample_valid) begin
      sample_next = resync_index(sample_next, 1'b1);
    end
    if (!sample_valid && sources_enable && sample_next < samples.size()
        && meet_allows(sample_next, meets.size() > 0 ? meets[0].sample : -1, meet_sample_go)
        && source_offers(sample_mode, sample_percent, sample_burst_left, sample_gap_left)
        && (!samples[sample_next].start || play_may_start(samples[sample_next].play, 1'b1))) begin
      sample_valid = 1'b1;
      sample_offered = sample_next;
      s_smp_tdata = samples[sample_next].data;
      s_smp_tlast = samples[sample_next].last;
      s_smp_tuser = samples[sample_next].user;
    end
    s_smp_tvalid = sample_valid;
  endtask

  task automatic drive_records();
    if (record_taken) begin
      record_taken = 1'b0;
      record_valid = 1'b0;
      record_next = record_offered + 1;
      if (record_burst_left > 0) record_burst_left--;
    end

    // Withdraw the record beat while core_rst_n is low
    if (!core_rst_n && record_valid) begin
      record_valid = 1'b0;
      record_next = record_offered;
    end
    if (!record_valid) begin
      record_next = resync_index(record_next, 1'b0);
    end
    if (!record_valid && core_rst_n && sources_enable && record_next < records.size()
        && meet_allows(record_next, meets.size() > 0 ? meets[0].record : -1, meet_record_go)
        && source_offers(record_mode, record_percent, record_burst_left, record_gap_left)
        && (!records[record_next].start || play_may_start(records[record_next].play, 1'b0))) begin
      record_valid = 1'b1;
      record_offered = record_next;
      s_st_tdata = records[record_next].data;
      s_st_tlast = records[record_next].last;
      s_st_tuser = records[record_next].user;
    end
    s_st_tvalid = record_valid;

    // Both streams have reached the frame where they pick up
    if (resync_pending) begin
      if (resync_play >= plays.size()
          || (sample_next >= plays[resync_play].sample_first && record_next >= plays[resync_play].record_first)) begin
        resync_pending = 1'b0;
      end
    end
  endtask

  function automatic bit sink_ready(int mode, int percent, bit valid_seen, bit taken, bit phase,
                                    longint stall_start, longint stall_end);
    case (mode)
      SINK_RANDOM: return $urandom_range(99) < percent;
      SINK_AFTER_VALID: return valid_seen && !taken;
      SINK_ALTERNATE: return cycle[0] == phase;
      SINK_STALL: return cycle < stall_start || cycle >= stall_end;
      default: return 1'b1;
    endcase
  endfunction

  // Assert a reset where the next core_clk edge has the requested axi_clk phase
  task automatic drive_resets();
    bit next_is_axi_edge;
    bit released;
    next_is_axi_edge = !axi_clk;
    released = 1'b0;
    if (core_reset_request && next_is_axi_edge == core_reset_aligned) begin
      core_reset_request = 1'b0;
      core_reset_active = 1'b1;
      core_low_count = 0;
      core_rst_n = 1'b0;
    end else if (core_reset_active && core_low_count >= core_reset_length) begin
      core_reset_active = 1'b0;
      core_rst_n = 1'b1;
      released = 1'b1;
    end
    if (axi_reset_request && next_is_axi_edge == axi_reset_aligned) begin
      axi_reset_request = 1'b0;
      axi_reset_active = 1'b1;
      axi_low_count = 0;
      axi_rst_n = 1'b0;
    end else if (axi_reset_active && axi_low_count >= axi_reset_length) begin
      if (!axi_reset_late_release || axi_release_pending) begin
        axi_reset_active = 1'b0;
        axi_release_pending = 1'b0;
        axi_rst_n = 1'b1;
        released = 1'b1;
      end else begin
        axi_release_pending = 1'b1;
      end
    end

    // Offer a register access in the first cycle after the last reset ends
    if (released && release_op_valid && !core_reset_request && !core_reset_active && !axi_reset_request
        && !axi_reset_active) begin
      release_op_valid = 1'b0;
      axi_queue.push_front(release_op);
    end
  endtask

  // Driver: every input changes half a cycle away from the sampling edge
  always @(negedge core_clk) begin
    if (running) begin
      drive_resets();
      drive_axi();
      drive_meet();
      drive_samples();
      drive_records();
      m_st_tready = armed && sink_ready(state_sink, state_percent, state_valid_seen, state_taken, 1'b0,
                                        state_stall_start, state_stall_end);
      m_cmp_tready = armed && sink_ready(compensated_sink, compensated_percent, compensated_valid_seen,
                                         compensated_taken, 1'b1, compensated_stall_start, compensated_stall_end);
    end
  end

  // Control acts a quarter cycle after each core_clk edge
  task automatic step(input int count = 1);
    repeat (count) @(posedge core_clk);
    #(quarter_ns);
  endtask

  task automatic axi_idle();
    longint start;
    start = cycle;
    while (axi_busy || axi_queue.size() > 0) begin
      step();
      if (cycle - start > 20000) begin
        fail("register operations never finished");
      end
    end
  endtask

  task automatic axi_run(input axi_op_t op);
    axi_idle();
    axi_queue.push_back(op);
    axi_idle();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] response = OKAY, input logic [3:0] strobe = 4'hF,
                                input int address_delay = 0, input int data_delay = 0, input int ready_delay = 0);
    axi_op_t op;
    op = make_op(OP_WRITE, address, data, response);
    op.strobe = strobe;
    op.address_delay = address_delay;
    op.data_delay = data_delay;
    op.ready_delay = ready_delay;
    axi_run(op);
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected,
                               input logic [1:0] response = OKAY, input int ready_delay = 0);
    axi_op_t op;
    op = make_op(OP_READ, address, 32'd0, response);
    op.check_data = 1'b1;
    op.read_data = expected;
    op.ready_delay = ready_delay;
    axi_run(op);
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    axi_run(make_op(OP_READ, address, 32'd0, OKAY));
    value = axi_last_data;
  endtask

  // Queue a read for the first cycle after the next reset ends
  task automatic read_after_reset(input logic [11:0] address, input logic [31:0] expected);
    release_op = make_op(OP_READ, address, 32'd0, OKAY);
    release_op.check_data = 1'b1;
    release_op.read_data = expected;
    release_op_valid = 1'b1;
  endtask

  // Wait helpers
  task automatic wait_for_sample(input int play, input int beat, input int timeout = 50000);
    longint start;
    start = cycle;
    while (sample_next <= plays[play].sample_first + beat) begin
      step();
      if (cycle - start > timeout) begin
        fail($sformatf("sample beat %0d of play %0d never taken", beat, play));
      end
    end
  endtask

  task automatic wait_for_record(input int play, input int beat, input int timeout = 50000);
    longint start;
    start = cycle;
    while (record_next <= plays[play].record_first + beat) begin
      step();
      if (cycle - start > timeout) begin
        fail($sformatf("record beat %0d of play %0d never taken", beat, play));
      end
    end
  endtask

  function automatic bit outputs_done();
    while (done_pointer < accepted.size() && records[accepted[done_pointer]].complete) begin
      done_pointer++;
    end
    return done_pointer == accepted.size();
  endfunction

  function automatic bit sources_done();
    return !sample_valid && !record_valid && sample_next >= samples.size() && record_next >= records.size();
  endfunction

  // Wait until both streams are spent and every record has come back
  task automatic wait_drained(input int timeout = 100000);
    longint start;
    start = cycle;
    while (!(sources_done() && outputs_done())) begin
      step();
      if (cycle - start > timeout) begin
        void'(outputs_done());
        fail($sformatf("not drained after %0d cycles: %0d of %0d sample beats and %0d of %0d records sent, %0d records accepted, %0d returned",
                       timeout, sample_next, samples.size(), record_next, records.size(), accepted.size(), done_pointer));
      end
    end
  endtask

  // Wait until both streams stand at a play and everything before it has come back
  task automatic wait_at_play(input int play, input int timeout = 100000);
    longint start;
    start = cycle;
    while (!(!sample_valid && !record_valid && sample_next >= plays[play].sample_first
             && record_next >= plays[play].record_first && outputs_done())) begin
      step();
      if (cycle - start > timeout) begin
        fail($sformatf("streams never reached play %0d", play));
      end
    end
  endtask

  // Counter values at the mark, and the acceptance order the mark stands at
  int frames_base;
  int pulses_base;
  int counter_mark;

  // Frames and pulse wells the block has processed since the mark
  function automatic int processed_frames();
    int count;
    bit whole;
    int i;
    count = 0;
    foreach (plays[p]) begin
      whole = plays[p].record_count >= plays[p].rows * plays[p].columns / 2;
      for (int j = 0; j < plays[p].rows * plays[p].columns / 2 && whole; j++) begin
        i = plays[p].record_first + j;
        whole = records[i].accepted && !records[i].lost && records[i].effective == STRICT
                && records[i].order >= counter_mark;
      end
      count += whole;
    end
    return frames_base + count;
  endfunction

  function automatic int processed_pulses();
    int count;
    count = pulses_base;
    for (int j = counter_mark; j < accepted.size(); j++) begin
      if (records[accepted[j]].effective == STRICT) begin
        count += records[accepted[j]].pulse[0] + records[accepted[j]].pulse[1];
      end
    end
    return count;
  endfunction

  // Take the counters as they stand, once the streams rest between frames
  task automatic mark_counters();
    logic [31:0] value;
    step(8);
    read_value(FRAMES_ADDRESS, value);
    frames_base = int'(value);
    read_value(PULSES_ADDRESS, value);
    pulses_base = int'(value);
    counter_mark = accepted.size();
    note($sformatf("FRAMES %0d and PULSES %0d taken as the base", frames_base, pulses_base));
  endtask

  task automatic check_counters();
    step(8);
    read_register(FRAMES_ADDRESS, 32'(processed_frames()));
    read_register(PULSES_ADDRESS, 32'(processed_pulses()));
    note($sformatf("FRAMES %0d and PULSES %0d read back", processed_frames(), processed_pulses()));
  endtask

  // Resets from control
  task automatic reset_core(input int length, input bit aligned, input bit jump);
    if (!release_op_valid) begin
      read_after_reset(ID_ADDRESS, ID_VALUE);
    end
    resync_jump = jump;
    core_reset_length = length;
    core_reset_aligned = aligned;
    core_reset_request = 1'b1;
    step();
    while (core_reset_request || core_reset_active) begin
      step();
    end
    note($sformatf("core_rst_n released after %0d cycles low, first low edge %0s", length,
                   aligned ? "with axi_clk" : "between axi_clk edges"));
  endtask

  task automatic reset_axi(input int length, input bit aligned, input bit late_release);
    if (!release_op_valid) begin
      read_after_reset(ID_ADDRESS, ID_VALUE);
    end
    axi_reset_length = length;
    axi_reset_aligned = aligned;
    axi_reset_late_release = late_release;
    axi_reset_request = 1'b1;
    step();
    while (axi_reset_request || axi_reset_active) begin
      step();
    end
    note($sformatf("axi_rst_n released after %0d axi_clk cycles low, %0s", length,
                   late_release ? "half an axi_clk cycle late" : "on an axi_clk edge"));
  endtask

  task automatic reset_both(input bit aligned, input bit jump);
    if (!release_op_valid) begin
      read_after_reset(ID_ADDRESS, ID_VALUE);
    end
    resync_jump = jump;
    core_reset_length = CORE_RESET_MIN;
    core_reset_aligned = aligned;
    axi_reset_length = AXI_RESET_MIN;
    axi_reset_aligned = aligned;
    axi_reset_late_release = 1'b0;
    core_reset_request = 1'b1;
    axi_reset_request = 1'b1;
    step();
    while (core_reset_request || core_reset_active || axi_reset_request || axi_reset_active) begin
      step();
    end
    note("core_rst_n and axi_rst_n released");
  endtask

  // Figures of the sustained workload
  task automatic report_workload();
    longint sample_cycles;
    longint record_cycles;
    longint sample_wells;
    longint record_wells;
    real    sample_rate;
    real    record_rate;
    real    rate;
    int     last_record;
    sample_cycles = 0;
    record_cycles = 0;
    sample_wells = 0;
    record_wells = 0;
    foreach (plays[p]) begin
      sample_cycles += sample_cycle[plays[p].sample_first + plays[p].sample_count - 1]
                       - sample_cycle[plays[p].sample_first] + 1;
      sample_wells += 2 * plays[p].sample_count;

      // Records of the last row enter during the flush, which the figure leaves out
      last_record = plays[p].record_first + (plays[p].rows - 1) * plays[p].columns / 2 - 1;
      record_cycles += records[last_record].accept_cycle - records[plays[p].record_first].accept_cycle + 1;
      record_wells += 2 * (plays[p].rows - 1) * plays[p].columns / 2;
    end
    sample_rate = real'(sample_wells) / real'(sample_cycles);
    record_rate = real'(record_wells) / real'(record_cycles);
    rate = sample_rate < record_rate ? sample_rate : record_rate;
    note($sformatf("samples: %0d wells in %0d cycles, %.4f per cycle; records: %0d wells in %0d cycles, %.4f per cycle",
                   sample_wells, sample_cycles, sample_rate, record_wells, record_cycles, record_rate));
    if (latency_checked != records_accepted) begin
      fail($sformatf("only %0d of %0d records were timed", latency_checked, records_accepted));
    end
    $display("FIGURE wells_per_cycle %.4f", rate);
    $display("FIGURE max_latency_cycles %0d", max_latency);
  endtask

  // Account for every record at the end of a run
  task automatic check_accounts();
    int updated;
    int passed;
    int lost;
    int i;
    updated = 0;
    passed = 0;
    lost = 0;
    foreach (accepted[j]) begin
      i = accepted[j];
      if (records[i].lost) begin
        lost++;
        continue;
      end
      if (records[i].seen == UNSEEN) begin
        fail($sformatf("%0s never came back on m_st", describe(i)));
      end
      if (records[i].seen == PROCESSED && !records[i].cut && records[i].compensated_state != MATCHED) begin
        fail($sformatf("%0s has no m_cmp beat", describe(i)));
      end
      updated += records[i].seen == PROCESSED;
      passed += records[i].seen == PASSED;
    end
    if (sample_valid || record_valid || sample_next < samples.size() || record_next < records.size()) begin
      fail($sformatf("streams not spent: %0d of %0d sample beats and %0d of %0d records sent", sample_next,
                     samples.size(), record_next, records.size()));
    end
    note($sformatf("%0d sample beats, %0d record beats accepted; %0d m_st beats (%0d updated, %0d passed), %0d m_cmp beats, %0d records lost to core resets",
                   samples_accepted, records_accepted, state_beats, updated, passed, compensated_beats, lost));
    note($sformatf("largest latency %0d cycles over %0d records timed without a sink stall", max_latency,
                   latency_checked));
  endtask


  // Release a paused play once the register file shows the expected errors
  task automatic release_play(input int play);
    wait_at_play(play);
    step(8);
    if (plays[play].error_before >= 0) begin
      read_register(ERROR_ADDRESS, 32'(plays[play].error_before));

      // Clear by writing ones, with bits [31:4] and zero bits ignored
      write_register(ERROR_ADDRESS, 32'hFFFF_FFF0);
      read_register(ERROR_ADDRESS, 32'(plays[play].error_before));
      write_register(ERROR_ADDRESS, 32'(plays[play].error_before));
      read_register(ERROR_ADDRESS, 32'd0);
      note($sformatf("ERROR read %h before play %0d and cleared", plays[play].error_before, play));
    end

    // Reset the core between frames, with ERROR read in the first cycle after
    if (plays[play].reset_before) begin
      read_after_reset(ERROR_ADDRESS, 32'd0);
      reset_core(CORE_RESET_MIN, 1'b1, 1'b1);
      axi_idle();
    end
    plays[play].released = 1'b1;
  endtask

  // Reset values and the whole register map
  task automatic check_register_map();
    axi_op_t     op;
    logic [31:0] bad_columns [6];
    logic [31:0] bad_rows [4];
    logic [31:0] bad_k [4];
    logic [31:0] bad_threshold [4];
    logic [3:0]  bad_strobes [4];
    logic [11:0] unmapped [5];
    bad_columns = '{32'd0, 32'd8, 32'd20, 32'd4104, 32'hFFFF_FFF0, 32'h8000_1000};
    bad_rows = '{32'd0, 32'd1, 32'd3073, 32'h8000_0002};
    bad_k = '{32'd3, 32'd11, 32'hFFFF_FFFF, 32'h0000_0106};
    bad_threshold = '{32'd2048, 32'hFFFF_F7FF, 32'h0001_0000, 32'h7FFF_FFFF};
    bad_strobes = '{4'b0111, 4'b1110, 4'b0001, 4'b0000};
    unmapped = '{12'h024, 12'h028, 12'h100, 12'h800, 12'hFFC};

    note("register map");
    read_register(ID_ADDRESS, ID_VALUE);
    read_register(COLUMNS_ADDRESS, 32'd4096);
    read_register(ROWS_ADDRESS, 32'd3072);
    read_register(K_ADDRESS, 32'd6);
    read_register(THRESHOLD0_ADDRESS, 32'd2047);
    read_register(THRESHOLD1_ADDRESS, 32'd2047);
    read_register(ERROR_ADDRESS, 32'd0);
    read_register(FRAMES_ADDRESS, 32'd0);
    read_register(PULSES_ADDRESS, 32'd0);

    // Range limits are taken
    write_register(COLUMNS_ADDRESS, 32'd16);
    read_register(COLUMNS_ADDRESS, 32'd16);
    write_register(COLUMNS_ADDRESS, 32'd4096);
    read_register(COLUMNS_ADDRESS, 32'd4096);
    write_register(COLUMNS_ADDRESS, 32'd2056);
    read_register(COLUMNS_ADDRESS, 32'd2056);
    write_register(ROWS_ADDRESS, 32'd2);
    read_register(ROWS_ADDRESS, 32'd2);
    write_register(ROWS_ADDRESS, 32'd3072);
    read_register(ROWS_ADDRESS, 32'd3072);
    write_register(K_ADDRESS, 32'd4);
    read_register(K_ADDRESS, 32'd4);
    write_register(K_ADDRESS, 32'd10);
    read_register(K_ADDRESS, 32'd10);
    write_register(THRESHOLD0_ADDRESS, 32'hFFFF_F800);
    read_register(THRESHOLD0_ADDRESS, 32'hFFFF_F800);
    write_register(THRESHOLD1_ADDRESS, 32'hFFFF_FFFF);
    read_register(THRESHOLD1_ADDRESS, 32'hFFFF_FFFF);
    write_register(THRESHOLD1_ADDRESS, 32'd2047);
    read_register(THRESHOLD1_ADDRESS, 32'd2047);

    // Out-of-range values are refused and change nothing
    foreach (bad_columns[i]) write_register(COLUMNS_ADDRESS, bad_columns[i], SLVERR);
    read_register(COLUMNS_ADDRESS, 32'd2056);
    foreach (bad_rows[i]) write_register(ROWS_ADDRESS, bad_rows[i], SLVERR);
    read_register(ROWS_ADDRESS, 32'd3072);
    foreach (bad_k[i]) write_register(K_ADDRESS, bad_k[i], SLVERR);
    read_register(K_ADDRESS, 32'd10);
    foreach (bad_threshold[i]) begin
      write_register(THRESHOLD0_ADDRESS, bad_threshold[i], SLVERR);
      write_register(THRESHOLD1_ADDRESS, bad_threshold[i], SLVERR);
    end
    read_register(THRESHOLD0_ADDRESS, 32'hFFFF_F800);
    read_register(THRESHOLD1_ADDRESS, 32'd2047);

    // Partial strobes and read-only registers are refused
    foreach (bad_strobes[i]) write_register(K_ADDRESS, 32'd5, SLVERR, bad_strobes[i]);
    read_register(K_ADDRESS, 32'd10);
    write_register(ID_ADDRESS, 32'd0, SLVERR);
    write_register(FRAMES_ADDRESS, 32'd5, SLVERR);
    write_register(PULSES_ADDRESS, 32'd5, SLVERR);
    read_register(ID_ADDRESS, ID_VALUE);
    read_register(FRAMES_ADDRESS, 32'd0);
    read_register(PULSES_ADDRESS, 32'd0);

    // Unmapped addresses answer DECERR and read zero
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF, DECERR);
      read_register(unmapped[i], 32'd0, DECERR);
    end

    // Address bits [1:0] are ignored
    read_register(12'h00D, 32'd10);
    write_register(12'h00F, 32'd7);
    read_register(K_ADDRESS, 32'd7);
    read_register(12'h006, 32'd2056);

    // Address and data in either order, with slow response readies
    write_register(K_ADDRESS, 32'd8, OKAY, 4'hF, 0, 3, 2);
    read_register(K_ADDRESS, 32'd8, OKAY, 3);
    write_register(K_ADDRESS, 32'd9, OKAY, 4'hF, 2, 0, 5);
    read_register(K_ADDRESS, 32'd9);

    // ERROR clears only where ones are written
    write_register(ERROR_ADDRESS, 32'd0);
    write_register(ERROR_ADDRESS, 32'hFFFF_FFFF);
    read_register(ERROR_ADDRESS, 32'd0);

    // Read and write of one address on one edge: the read returns the old value
    axi_run(make_op(OP_READ_WRITE, K_ADDRESS, 32'd5, OKAY));
    if (axi_read_cycle <= axi_write_cycle) begin
      if (axi_last_data != 32'd9) begin
        fail($sformatf("read meeting a write of K returned %0d, expected the old value 9", axi_last_data));
      end
      note($sformatf("read and write of K taken %0s, read returned the old value",
                     axi_read_cycle == axi_write_cycle ? "on one edge" : "read first"));
    end else if (axi_last_data != 32'd5) begin
      fail($sformatf("read of K after its write returned %0d, expected 5", axi_last_data));
    end
    read_register(K_ADDRESS, 32'd5);

    // A second write waits for the first response
    op = make_op(OP_WRITE_PAIR, K_ADDRESS, 32'd4, OKAY);
    op.second_data = 32'd6;
    op.ready_delay = 6;
    axi_run(op);
    read_register(K_ADDRESS, 32'd6);

    // A request offered as the previous response is taken goes in on the next axi_clk edge
    for (int kind = OP_READ; kind <= OP_WRITE; kind++) begin
      axi_idle();
      axi_queue.push_back(make_op(kind, K_ADDRESS, 32'd7, OKAY));
      axi_queue.push_back(make_op(kind, K_ADDRESS, 32'd6, OKAY));
      axi_idle();
      if (kind == OP_READ ? ar_cycle != axi_previous_finish + 2
                          : aw_cycle != axi_previous_finish + 2 || w_cycle != axi_previous_finish + 2) begin
        fail($sformatf("%0s after a response taken in cycle %0d went in in cycle %0d, not on the next axi_clk edge",
                       kind == OP_READ ? "read" : "write", axi_previous_finish, kind == OP_READ ? ar_cycle : aw_cycle));
      end
    end
    note("reads and writes back to back go in on the axi_clk edge after the previous response");
    read_register(K_ADDRESS, 32'd6);

    // Restore reset values
    write_register(COLUMNS_ADDRESS, 32'd4096);
    write_register(THRESHOLD0_ADDRESS, 32'd2047);
  endtask

  // Random legal settings
  task automatic write_random_settings();
    write_register(COLUMNS_ADDRESS, 32'(8 * $urandom_range(2, 512)));
    write_register(ROWS_ADDRESS, 32'($urandom_range(2, 3072)));
    write_register(K_ADDRESS, 32'($urandom_range(4, 10)));
    write_register(THRESHOLD0_ADDRESS, 32'(int'($urandom_range(0, 4095)) - 2048));
    write_register(THRESHOLD1_ADDRESS, 32'(int'($urandom_range(0, 4095)) - 2048));
    note($sformatf("random settings: COLUMNS %0d ROWS %0d K %0d THRESHOLD0 %0d THRESHOLD1 %0d", shadow[1],
                   shadow[2], shadow[3], $signed(shadow[4]), $signed(shadow[5])));
  endtask

  task automatic read_settings_back();
    for (int index = 1; index <= 5; index++) begin
      read_register(12'(4 * index), shadow[index]);
    end
  endtask

  task automatic set_sinks(input int mode, input int percent = 100);
    state_sink = mode;
    compensated_sink = mode;
    state_percent = percent;
    compensated_percent = percent;
  endtask

  task automatic set_sources(input int mode, input int percent = 100);
    sample_mode = mode;
    record_mode = mode;
    sample_percent = percent;
    record_percent = percent;
  endtask

  // Open the streams; the first frame waits for its settings
  task automatic start_traffic();
    note($sformatf("%0d frames, %0d sample beats, %0d record beats", plays.size(), samples.size(), records.size()));
    writer_enable = 1'b1;
    sources_enable = 1'b1;
  endtask

  // Full load, every well pulse-free, inputs always valid, sinks always ready
  task automatic run_workload();
    int workload;
    load_case("workload", workload);
    for (int f = 0; f < case_frames[workload]; f++) begin
      add_play(workload, f);
    end
    start_traffic();
    wait_drained();
    check_accounts();
    check_counters();
    report_workload();
  endtask

  // Inputs valid 60% of cycles, a fifth of the wells with a pulse
  task automatic run_partial();
    int partial;
    load_case("partial", partial);
    for (int f = 0; f < case_frames[partial]; f++) begin
      add_play(partial, f);
    end
    set_sources(SOURCE_RANDOM, 60);
    start_traffic();
    wait_drained();
    check_accounts();
    check_counters();
  endtask

  // Clocks running, registers written, no input
  task automatic run_idle();
    longint start;
    int     narrow;
    load_case("narrow", narrow);
    write_register(COLUMNS_ADDRESS, 32'(frame_columns[case_first_frame[narrow]]));
    write_register(ROWS_ADDRESS, 32'(frame_rows[case_first_frame[narrow]]));
    write_register(K_ADDRESS, 32'(frame_k[case_first_frame[narrow]]));
    write_register(THRESHOLD0_ADDRESS, 32'(frame_threshold0[case_first_frame[narrow]]));
    write_register(THRESHOLD1_ADDRESS, 32'(frame_threshold1[case_first_frame[narrow]]));
    read_settings_back();
    note("idle for 4000 cycles");
    start = cycle;
    while (cycle - start < 4000) begin
      step();
      if (!s_smp_tready) fail("s_smp_tready low while idle");
      if (s_st_tready) fail("s_st_tready high with no window waiting");
    end
    read_register(FRAMES_ADDRESS, 32'd0);
    read_register(PULSES_ADDRESS, 32'd0);
    read_register(ERROR_ADDRESS, 32'd0);
    if (state_beats != 0 || compensated_beats != 0 || records_accepted != 0) fail("traffic while idle");
    note("no output beat while idle");
  endtask

  // Two-word rows, full-width rows, and pulse and pulse-free wells on every tile
  task automatic run_geometry();
    int narrow;
    int wide;
    int mixed;
    load_case("narrow", narrow);
    load_case("wide", wide);
    load_case("mixed", mixed);
    add_play(narrow, 0);
    add_play(wide, 0);
    add_play(mixed, 0);
    add_play(narrow, 0);
    start_traffic();
    wait_drained();
    check_accounts();
    check_counters();
  endtask

  // Register map, every k, settings written or reset in mid-frame
  task automatic run_registers();
    int per_k;
    int settings;
    check_register_map();
    load_case("per_k", per_k);
    load_case("settings", settings);
    for (int f = 0; f < case_frames[per_k]; f++) begin
      add_play(per_k, f);
    end
    for (int f = 0; f < case_frames[settings]; f++) begin
      add_play(settings, f);
    end
    start_traffic();

    // K of the next frame is written while each frame runs
    for (int play = 0; play < 3; play++) begin
      wait_for_sample(play, 4);
      step(30);
      axi_idle();
      read_register(K_ADDRESS, 32'(plays[play + 1].k));
      note($sformatf("K reads %0d while play %0d runs with k %0d", plays[play + 1].k, play, plays[play].k));
    end

    // An axi_clk reset alone in mid-frame leaves the frame on its own settings
    wait_for_sample(3, 20);
    writer_enable = 1'b0;
    axi_idle();
    read_register(K_ADDRESS, 32'(plays[4].k));
    read_after_reset(K_ADDRESS, 32'd6);
    reset_axi(AXI_RESET_MIN, 1'b1, 1'b0);
    axi_idle();
    read_register(COLUMNS_ADDRESS, 32'd4096);
    read_register(THRESHOLD0_ADDRESS, 32'd2047);
    writer_enable = 1'b1;

    // Again on the other core_clk phase, released between axi_clk edges
    wait_for_sample(5, 36);
    writer_enable = 1'b0;
    axi_idle();
    read_after_reset(ROWS_ADDRESS, 32'd3072);
    reset_axi(AXI_RESET_MIN, 1'b0, 1'b1);
    axi_idle();
    writer_enable = 1'b1;

    wait_drained();
    check_accounts();
    check_counters();
  endtask

  // Sinks that wait, alternate and stall, bursty inputs, and holds over pulse-free wells
  task automatic run_backpressure();
    int mixed;
    int workload;
    load_case("mixed", mixed);
    load_case("workload", workload);
    for (int p = 0; p < 5; p++) begin
      add_play(mixed, 0);
    end
    add_play(workload, 0);
    start_traffic();

    note("sinks raise TREADY only after TVALID");
    set_sinks(SINK_AFTER_VALID);
    wait_for_sample(1, 0);

    note("sinks ready on alternate cycles, out of phase");
    set_sinks(SINK_ALTERNATE);
    wait_for_sample(2, 0);

    note("long stalls on each output in turn, then on both");
    set_sinks(SINK_STALL);
    state_stall_start = cycle + 40;
    state_stall_end = cycle + 700;
    compensated_stall_start = cycle + 900;
    compensated_stall_end = cycle + 1500;
    step(1600);
    state_stall_start = cycle + 10;
    state_stall_end = cycle + 400;
    compensated_stall_start = cycle + 10;
    compensated_stall_end = cycle + 400;
    wait_for_sample(3, 0);

    note("sinks ready in 30% of cycles");
    set_sinks(SINK_RANDOM, 30);
    wait_for_sample(4, 0);

    note("bursts of 8 beats with gaps of 80 cycles");
    set_sinks(SINK_ALWAYS);
    burst_length = 8;
    burst_gap = 80;
    set_sources(SOURCE_BURST);
    wait_for_sample(5, 0);

    // Hold every stage of every tile while a pulse-free well sits in it. In
    // the mixed frames some stages of some tiles only ever hold pulse wells.
    note("pulse-free frame, sinks ready in 50% of cycles");
    set_sources(SOURCE_ALWAYS);
    set_sinks(SINK_RANDOM, 50);
    wait_drained();
    check_accounts();
    check_counters();
  endtask

  // Early and late tuser and tlast on each stream
  task automatic run_framing();
    int per_k;
    int frame;
    int a;
    int b;
    int row_beats;
    int error_bits [11];
    load_case("per_k", per_k);
    row_beats = frame_columns[case_first_frame[per_k]] / 2;
    frame = 0;
    error_bits = '{1, 1, 2, 2, 4, 4, 8, 8, 2, 8, 8};

    // One scene per fault, each starting from a clean frame
    for (int scene = 0; scene < 11; scene++) begin
      a = plays.size();
      case (scene)

        // s_smp_tuser early: the next frame starts in row 1
        0: begin
          add_play(per_k, frame % 7, row_beats + 5);
          add_play(per_k, (frame + 1) % 7);
          expect_sample_break(a, row_beats + 5);
        end

        // s_smp_tuser late: a row less one beat of surplus samples, after which the next frame starts as usual
        1: begin
          add_play(per_k, frame % 7);
          add_extra_samples(a, row_beats - 1);
          add_play(per_k, (frame + 1) % 7);
        end

        // s_smp_tlast early, in the middle of row 1
        2: begin
          add_play(per_k, frame % 7);
          add_play(per_k, (frame + 1) % 7);
          samples[plays[a].sample_first + row_beats + 3].last = 1'b1;
          expect_sample_break(a, row_beats + 3);
        end

        // s_smp_tlast late, missing at the end of row 1 and given one beat later
        3: begin
          add_play(per_k, frame % 7);
          add_play(per_k, (frame + 1) % 7);
          samples[plays[a].sample_first + 2 * row_beats - 1].last = 1'b0;
          samples[plays[a].sample_first + 2 * row_beats].last = 1'b1;
          expect_sample_break(a, 2 * row_beats - 1);
        end

        // s_st_tuser early: the next frame's records start in row 0, and that start goes back unchanged
        4: begin
          add_play(per_k, frame % 7, -1, 5);
          b = plays.size();
          add_play(per_k, (frame + 1) % 7);
          records[plays[b].record_first].mode = PASS;
        end

        // s_st_tuser missing on a frame's first record: that frame lacks its start mark and is passed whole
        5: begin
          add_play(per_k, frame % 7);
          b = plays.size();
          add_play(per_k, (frame + 1) % 7);
          add_play(per_k, (frame + 2) % 7);
          records[plays[b].record_first].user = 1'b0;
          expect_record_break(b, 0);
          frame++;
        end

        // s_st_tlast early, on record 3 of row 0
        6: begin
          add_play(per_k, frame % 7);
          add_play(per_k, (frame + 1) % 7);
          records[plays[a].record_first + 3].last = 1'b1;
          expect_record_break(a, 3);
        end

        // s_st_tlast late, missing at the end of row 1
        7: begin
          add_play(per_k, frame % 7);
          add_play(per_k, (frame + 1) % 7);
          records[plays[a].record_first + 2 * row_beats - 1].last = 1'b0;
          expect_record_break(a, 2 * row_beats - 1);
        end

        // s_smp_tlast early on the first beat of a frame, which also carries s_smp_tuser
        8: begin
          add_play(per_k, frame % 7);
          add_play(per_k, (frame + 1) % 7);
          samples[plays[a].sample_first].last = 1'b1;
          expect_sample_break(a, 0);
        end

        // s_st_tlast early in the last row, while the block flushes
        9: begin
          add_play(per_k, frame % 7);
          add_play(per_k, (frame + 1) % 7);
          records[plays[a].record_first + 3 * row_beats + 2].last = 1'b1;
          expect_record_break(a, 3 * row_beats + 2);
        end

        // s_st_tlast on the first record of a frame, which also carries s_st_tuser
        default: begin
          add_play(per_k, frame % 7);
          add_play(per_k, (frame + 1) % 7);
          records[plays[a].record_first].last = 1'b1;
          expect_record_break(a, 0);
        end
      endcase
      frame += 2;
      if (scene > 0) begin
        plays[a].released = 1'b0;
        plays[a].error_before = error_bits[scene - 1];
      end
    end

    // Close with a clean frame after the last fault
    a = plays.size();
    add_play(per_k, frame % 7);
    plays[a].released = 1'b0;
    plays[a].error_before = error_bits[10];

    start_traffic();
    foreach (plays[p]) begin
      if (!plays[p].released) begin
        release_play(p);
      end
    end
    wait_drained();
    check_accounts();
    if (records_passed == 0) fail("no record came back passed");
  endtask

  // Frames of the pairing run alternate between two cases of 16 columns, so that a record
  // frame met by the windows of its neighbor shows as a data mismatch
  int pairing_case [2];
  int pairing_frame [2];
  int pairing_turn;
  int paced_plays [$];

  localparam int PAIRING_SCENES = 21;

  task automatic add_alternate(input int sample_limit = -1, input int record_limit = -1);
    add_play(pairing_case[pairing_turn % 2], pairing_frame[pairing_turn % 2], sample_limit, record_limit);
    pairing_turn++;
  endtask

  // Faults on both streams of one frame, the sample beat offset edges after the record beat
  task automatic add_meeting_faults(input int sample_fault, input int record_fault, input int offset,
                                    output int error_bits);
    int a;
    int b;
    int row_beats;
    int sample_beat;
    int record_beat;
    a = plays.size();
    row_beats = frame_columns[case_first_frame[pairing_case[pairing_turn % 2]] + pairing_frame[pairing_turn % 2]] / 2;

    // Fault sample beat 6 of row 1 and record beat 2, or start the next frame there
    sample_beat = row_beats + 6;
    record_beat = 2;
    add_alternate(sample_fault == SAMPLE_TUSER ? sample_beat : -1, record_fault == RECORD_TUSER ? record_beat : -1);
    b = plays.size();
    add_alternate();
    if (sample_fault == SAMPLE_TLAST) begin
      samples[plays[a].sample_first + sample_beat].last = 1'b1;
    end
    expect_sample_break(a, sample_beat);
    if (record_fault == RECORD_TLAST) begin
      records[plays[a].record_first + record_beat].last = 1'b1;
      expect_record_break(a, record_beat);
    end else begin
      records[plays[b].record_first].mode = PASS;
    end
    meets.push_back('{sample_fault == SAMPLE_TUSER ? plays[b].sample_first : plays[a].sample_first + sample_beat,
                      record_fault == RECORD_TUSER ? plays[b].record_first : plays[a].record_first + record_beat,
                      offset, 1'b1});

    // A fault taken after the other lies in an abandoned frame and sets no bit
    if (offset == 0) begin
      error_bits = sample_fault | record_fault;
    end else if (offset > 0) begin
      error_bits = record_fault;
    end else begin
      error_bits = sample_fault;
    end
    note($sformatf("plays %0d and %0d: %0s on sample beat %0d and %0s on record beat %0d, %0d edges apart", a, b,
                   sample_fault == SAMPLE_TUSER ? "next start" : "tlast", sample_beat,
                   record_fault == RECORD_TUSER ? "next start" : "tlast", record_beat, offset));
  endtask

  // One scene of the pairing run, after a clean lead frame
  task automatic add_pairing_scene(input int scene, output int error_bits);
    int a;
    int b;
    int row_beats;
    int lead;
    add_alternate();
    a = plays.size();
    row_beats = plays[a - 1].columns / 2;
    error_bits = 0;
    case (scene)

      // Sample frame whose first beat lacks s_smp_tuser: a frame without its start mark
      0: begin
        add_alternate();
        samples[plays[a].sample_first].user = 1'b0;
        mark_records(a, 0, plays[a].record_count - 1, PASS);
        add_alternate();
        error_bits = SAMPLE_TUSER;
        note($sformatf("play %0d: first sample beat without s_smp_tuser", a));
      end

      // Sample frame whose first beat is left out
      1: begin
        add_alternate();
        samples.delete(plays[a].sample_first);
        sample_cycle.delete(plays[a].sample_first);
        plays[a].sample_count--;
        mark_records(a, 0, plays[a].record_count - 1, PASS);
        add_alternate();
        error_bits = SAMPLE_TUSER;
        note($sformatf("play %0d: first sample beat left out", a));
      end

      // Record frame without s_st_tuser after a record fault
      2: begin
        add_alternate();
        records[plays[a].record_first + 3].last = 1'b1;
        expect_record_break(a, 3);
        b = plays.size();
        add_alternate();
        records[plays[b].record_first].user = 1'b0;
        mark_records(b, 0, plays[b].record_count - 1, PASS);
        add_alternate();
        error_bits = RECORD_TUSER | RECORD_TLAST;
        note($sformatf("play %0d: tlast on record beat 3; play %0d: first record without s_st_tuser", a, b));
      end

      // Record frame without s_st_tuser right after a core reset, where a start is due
      3: begin
        add_alternate();
        plays[a].released = 1'b0;
        plays[a].reset_before = 1'b1;
        records[plays[a].record_first].user = 1'b0;
        mark_records(a, 0, plays[a].record_count - 1, PASS);
        add_alternate();
        error_bits = RECORD_TUSER;
        note($sformatf("play %0d: core reset, then the first record without s_st_tuser", a));
      end

      // One surplus record, the next frame's first record offered in the cycle after it
      4: begin
        add_extra_records(a - 1, 1);
        add_alternate();
        add_alternate();
        error_bits = RECORD_TUSER;
        note($sformatf("play %0d: one surplus record after its frame", a - 1));
      end

      // A row less one of surplus records, still surplus
      5: begin
        add_extra_records(a - 1, row_beats - 1);
        add_alternate();
        add_alternate();
        error_bits = RECORD_TUSER;
        note($sformatf("play %0d: %0d surplus records after its frame", a - 1, row_beats - 1));
      end

      // tlast on both streams, on one edge and up to two edges apart
      6: add_meeting_faults(SAMPLE_TLAST, RECORD_TLAST, 0, error_bits);
      7: add_meeting_faults(SAMPLE_TLAST, RECORD_TLAST, 1, error_bits);
      8: add_meeting_faults(SAMPLE_TLAST, RECORD_TLAST, -1, error_bits);
      9: add_meeting_faults(SAMPLE_TLAST, RECORD_TLAST, 2, error_bits);
      10: add_meeting_faults(SAMPLE_TLAST, RECORD_TLAST, -2, error_bits);

      // Early starts on both streams
      11: add_meeting_faults(SAMPLE_TUSER, RECORD_TUSER, 0, error_bits);
      12: add_meeting_faults(SAMPLE_TUSER, RECORD_TUSER, 1, error_bits);
      13: add_meeting_faults(SAMPLE_TUSER, RECORD_TUSER, -1, error_bits);

      // An early start on one stream and tlast on the other
      14: add_meeting_faults(SAMPLE_TLAST, RECORD_TUSER, 0, error_bits);
      15: add_meeting_faults(SAMPLE_TUSER, RECORD_TLAST, 0, error_bits);

      // Sample frame cut short by the next start before its record frame begins
      16: begin
        add_alternate(row_beats + 3, -1);
        b = plays.size();
        add_alternate();
        expect_sample_break(a, row_beats + 3);
        mark_records(a, 0, plays[a].record_count - 1, PASS);
        meets.push_back('{plays[b].sample_first, plays[a].record_first, -1, 1'b0});
        error_bits = SAMPLE_TUSER;
        note($sformatf("play %0d: next start on sample beat %0d, its records held until that start is taken", a,
                       row_beats + 3));
      end

      // Two clean frames from an always-valid source. Row 0 makes no window and the frame
      // before has drained, so the rest of row 0 follows each start beat on consecutive edges.
      17: begin
        add_alternate();
        paced_plays.push_back(a - 1);
        paced_plays.push_back(a);
        note($sformatf("plays %0d and %0d: row 0 of each at one beat per edge", a - 1, a));
      end

      // s_smp_tlast missing at the end of row 1, and no frame until every record is back
      18: begin
        add_alternate();
        samples[plays[a].sample_first + 2 * row_beats - 1].last = 1'b0;
        expect_sample_break(a, 2 * row_beats - 1);
        error_bits = SAMPLE_TLAST;
        note($sformatf("play %0d: no tlast on the last sample beat of row 1, no frame after it", a));
      end

      // A frame of 64 records abandoned at its sample beat 1, then the next frame's start taken on the
      // edge of that frame's offending sample beat, row 1 column 10, right behind the passed records.
      // With fewer than 16 tiles 64 is no multiple of the tile pairs, and the last passed
      // record to take tile pair 0 is taken as many edges before the start as records follow it, so
      // that pair is still busy where the start becomes due. With both sinks ready no hold comes, so
      // the start is issued at once and processed.
      20: begin
        add_play(pairing_case[1], 0);
        samples[plays[a].sample_first + 1].last = 1'b1;
        expect_sample_break(a, 1);
        b = plays.size();
        add_alternate();
        samples[plays[b].sample_first + row_beats + 5].last = 1'b1;
        expect_sample_break(b, row_beats + 5);
        mark_records(b, 0, 0, STRICT);
        lead = ((plays[a].record_count - 1) / (NUM_TILES / 2)) * (NUM_TILES / 2);
        meets.push_back('{plays[b].sample_first + row_beats + 5 - (plays[a].record_count - lead),
                          plays[a].record_first + lead, 0, 1'b1});
        meets.push_back('{plays[b].sample_first + row_beats + 5, plays[b].record_first, 0, 1'b1});
        add_alternate();
        error_bits = SAMPLE_TLAST;
        note($sformatf("play %0d: tlast on sample beat 1; play %0d: tlast on sample beat %0d, taken with its start",
                       a, b, row_beats + 5));
      end

      // s_st_tlast missing at the end of row 0 of the last frame
      default: begin
        add_alternate();
        records[plays[a].record_first + row_beats - 1].last = 1'b0;
        expect_record_break(a, row_beats - 1);
        error_bits = RECORD_TLAST;
        note($sformatf("play %0d: no tlast on record beat %0d, no frame after it", a, row_beats - 1));
      end
    endcase
  endtask

  // Check that row 0 of a play came one beat per edge after its start beat
  task automatic check_row_pace(input int play);
    int first;
    first = plays[play].sample_first;
    for (int i = 1; i < plays[play].columns / 2; i++) begin
      if (sample_cycle[first + i] != sample_cycle[first] + i) begin
        fail($sformatf("sample beat %0d of play %0d taken %0d edges after its start beat, not %0d", i, play,
                       sample_cycle[first + i] - sample_cycle[first], i));
      end
    end
    note($sformatf("row 0 of play %0d taken on %0d consecutive edges", play, plays[play].columns / 2));
  endtask

  // Pairing of record frames with sample frames after framing faults and a core reset
  task automatic run_pairing();
    int          narrow;
    int          settings;
    int          first_scene;
    int          last_scene;
    int          lead;
    int          error_bits;
    int          previous_bits;
    load_case("narrow", narrow);
    load_case("settings", settings);
    pairing_case = '{narrow, settings};
    pairing_frame = '{0, 1};
    pairing_turn = 0;
    first_scene = 0;
    last_scene = PAIRING_SCENES - 1;
    if ($value$plusargs("scene=%d", first_scene)) begin
      last_scene = first_scene;
    end

    // Each scene starts at a clean frame, once every record before it is back
    previous_bits = 0;
    for (int scene = first_scene; scene <= last_scene; scene++) begin
      lead = plays.size();
      note($sformatf("scene %0d from play %0d", scene, lead));
      add_pairing_scene(scene, error_bits);
      if (scene > first_scene) begin
        plays[lead].released = 1'b0;
        plays[lead].error_before = previous_bits;
      end
      previous_bits = error_bits;
    end

    start_traffic();
    foreach (plays[p]) begin
      if (!plays[p].released) begin
        release_play(p);
      end
    end
    wait_drained();
    check_accounts();
    step(8);
    read_register(ERROR_ADDRESS, 32'(previous_bits));
    note($sformatf("ERROR read %h after the last frame", previous_bits));
    if (meets.size() != 0) fail("held beats of a scene were never offered");
    foreach (paced_plays[n]) begin
      check_row_pace(paced_plays[n]);
    end
  endtask

  // core_rst_n alone in mid-traffic
  task automatic run_core_reset();
    int per_k;
    int narrow;
    load_case("per_k", per_k);
    load_case("narrow", narrow);
    for (int p = 0; p < 24; p++) begin
      add_play(per_k, p % 7);
    end
    add_play(narrow, 0);

    // Play 6 breaks on an early s_smp_tlast
    samples[plays[6].sample_first + 20].last = 1'b1;
    expect_sample_break(6, 20);
    plays[7].released = 1'b0;
    plays[10].released = 1'b0;
    plays[15].released = 1'b0;
    start_traffic();

    // Mid-row at the minimum length, first low edge with axi_clk; both streams jump
    wait_for_sample(1, 40);
    axi_queue.push_back(make_op(OP_READ, K_ADDRESS, 32'd0, OKAY));
    read_after_reset(K_ADDRESS, 32'(plays[2].k));
    reset_core(CORE_RESET_MIN, 1'b1, 1'b1);
    axi_idle();

    // Mid-row at the minimum length on the other phase; the sample frame in progress runs out
    wait_for_record(3, 21);
    reset_core(CORE_RESET_MIN, 1'b0, 1'b0);

    // ERROR cleared by a core reset while a broken frame is discarded
    wait_for_sample(6, 30);
    step(4);
    read_register(ERROR_ADDRESS, 32'd2);
    read_after_reset(ERROR_ADDRESS, 32'd0);
    reset_core(CORE_RESET_MIN + 1, 1'b0, 1'b0);
    axi_idle();
    read_register(FRAMES_ADDRESS, 32'd0);
    read_register(PULSES_ADDRESS, 32'd0);
    plays[7].released = 1'b1;

    // Random start state: random settings, then a reset at a random point of the frame
    wait_for_sample(8, 2);
    writer_enable = 1'b0;
    axi_idle();
    write_random_settings();
    wait_for_sample(8, $urandom_range(4, 60));
    step($urandom_range(0, 3));
    reset_core(CORE_RESET_MIN + $urandom_range(0, 4), 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)));
    read_settings_back();
    writer_enable = 1'b1;

    // A core reset during a long idle period, then an issue
    wait_at_play(10);
    note("idle before a core reset");
    step(400);
    reset_core(CORE_RESET_MIN, 1'b1, 1'b1);
    step(20);
    plays[10].released = 1'b1;

    // A core reset while both outputs stall with full buffers
    wait_for_sample(12, 10);
    set_sinks(SINK_STALL);
    state_stall_start = 0;
    state_stall_end = cycle + 200;
    compensated_stall_start = 0;
    compensated_stall_end = cycle + 200;
    step(120);
    reset_core(CORE_RESET_MIN, 1'b1, 1'b0);
    set_sinks(SINK_ALWAYS);

    // A core reset during the flush of the last row
    wait_for_sample(13, 63);
    step(6);
    reset_core(CORE_RESET_MIN, 1'b0, 1'b1);

    // Core resets against reads of the counters, one cycle apart
    wait_at_play(15);
    check_counters();
    for (int offset = 0; offset < 4; offset++) begin
      axi_queue.push_back(make_op(OP_READ, FRAMES_ADDRESS, 32'd0, OKAY));
      step(offset);
      read_after_reset(PULSES_ADDRESS, 32'd0);
      reset_core(CORE_RESET_MIN, offset[0], 1'b1);
      axi_idle();
    end
    read_register(FRAMES_ADDRESS, 32'd0);
    plays[15].released = 1'b1;

    // A long reset in mid-frame
    wait_for_sample(17, 25);
    reset_core(12, 1'b1, 1'b0);

    wait_drained();
    check_accounts();
    check_counters();
  endtask

  // axi_rst_n alone, and both resets together
  task automatic run_axi_reset();
    int      per_k;
    axi_op_t op;
    load_case("per_k", per_k);
    for (int p = 0; p < 14; p++) begin
      add_play(per_k, p % 7);
    end

    // Play 4 breaks on an early s_st_tlast
    records[plays[4].record_first + 3].last = 1'b1;
    expect_record_break(4, 3);
    plays[6].released = 1'b0;
    plays[9].released = 1'b0;
    start_traffic();

    // Mid-frame at the minimum length, on both phases
    wait_for_sample(1, 20);
    writer_enable = 1'b0;
    axi_idle();
    read_after_reset(COLUMNS_ADDRESS, 32'd4096);
    reset_axi(AXI_RESET_MIN, 1'b1, 1'b0);
    axi_idle();
    writer_enable = 1'b1;
    wait_for_sample(2, 30);
    writer_enable = 1'b0;
    axi_idle();
    read_after_reset(ID_ADDRESS, ID_VALUE);
    reset_axi(AXI_RESET_MIN, 1'b0, 1'b1);
    axi_idle();
    writer_enable = 1'b1;

    // ERROR cleared by axi_rst_n, FRAMES and PULSES kept
    wait_at_play(6);
    step(8);
    read_register(ERROR_ADDRESS, 32'd8);
    mark_counters();
    writer_enable = 1'b0;
    axi_idle();
    read_after_reset(ERROR_ADDRESS, 32'd0);
    reset_axi(AXI_RESET_MIN, 1'b1, 1'b0);
    axi_idle();
    check_counters();

    // axi_rst_n in each cycle of every kind of register access
    for (int kind = 0; kind < 5; kind++) begin
      for (int offset = 0; offset < 6; offset++) begin
        case (kind)
          0: begin
            op = make_op(OP_WRITE, K_ADDRESS, 32'd9, OKAY);
            op.data_delay = 2;
          end
          1: begin
            op = make_op(OP_WRITE, K_ADDRESS, 32'd9, OKAY);
            op.address_delay = 2;
          end
          2: begin
            op = make_op(OP_WRITE, K_ADDRESS, 32'd9, OKAY);
            op.ready_delay = 3;
          end
          3: begin
            op = make_op(OP_READ, COLUMNS_ADDRESS, 32'd0, OKAY);
            op.ready_delay = 3;
          end
          default: begin
            op = make_op(OP_READ_WRITE, ROWS_ADDRESS, 32'd7, OKAY);
            op.ready_delay = 2;
          end
        endcase
        axi_queue.push_back(op);
        step(offset);
        read_after_reset(K_ADDRESS, 32'd6);
        reset_axi(AXI_RESET_MIN, offset[0], kind[0]);
        axi_idle();
      end
    end
    note($sformatf("%0d register accesses ended by axi_rst_n", axi_aborts));
    writer_enable = 1'b1;
    plays[6].released = 1'b1;

    // Both resets at their minimum lengths, from random settings in mid-frame
    for (int phase = 0; phase < 2; phase++) begin
      wait_for_sample(7 + phase, 2);
      writer_enable = 1'b0;
      axi_idle();
      write_random_settings();
      wait_for_sample(7 + phase, $urandom_range(10, 50));
      read_after_reset(THRESHOLD0_ADDRESS, 32'd2047);
      reset_both(phase[0], phase[0]);
      axi_idle();
      read_settings_back();
      writer_enable = 1'b1;
    end
    plays[9].released = 1'b1;

    wait_drained();
    check_accounts();
    check_counters();
  endtask

  // A long dark period with a saturating diagonal
  task automatic run_dark();
    int dark;
    load_case("dark", dark);
    for (int f = 0; f < case_frames[dark]; f++) begin
      add_play(dark, f);
    end

    // Hold the tiles at random points while the step 7 rule keeps P
    // unscaled. Random inputs as well keep the holds from locking to the
    // few pairs of these small frames.
    note("sources valid in 50% of cycles, sinks ready in 20%");
    set_sources(SOURCE_RANDOM, 50);
    set_sinks(SINK_RANDOM, 20);
    start_traffic();
    wait_drained();
    check_accounts();
    check_counters();
  endtask

  // Power-on reset of both domains
  task automatic power_on();
    step(12);
    armed = 1'b1;
    step(2);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    step(READY_AFTER_RESET + 2);
    read_register(ID_ADDRESS, ID_VALUE);
  endtask

  initial begin

    // Quiet inputs
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_smp_tdata = '0;
    s_smp_tvalid = 1'b0;
    s_smp_tlast = 1'b0;
    s_smp_tuser = 1'b0;
    s_st_tdata = '0;
    s_st_tvalid = 1'b0;
    s_st_tlast = 1'b0;
    s_st_tuser = 1'b0;
    m_st_tready = 1'b0;
    m_cmp_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Bench state
    cycle = 0;
    cycle_limit = 400000;
    axi_edge = 1'b0;
    port_fault = 1'b0;
    failed = 1'b0;
    armed = 1'b0;
    core_low_previous = 1'b0;
    axi_low_previous = 1'b0;
    state_pointer = 0;
    compensated_pointer = 0;
    done_pointer = 0;
    stall_count = 0;
    max_latency = 0;
    latency_checked = 0;
    state_beats = 0;
    compensated_beats = 0;
    samples_accepted = 0;
    records_accepted = 0;
    records_lost = 0;
    records_passed = 0;
    abandoned_play = -1;
    record_discard = 1'b0;
    pass_wait = 0;
    progress_wait = 0;
    meet_sample_go = 1'b0;
    meet_record_go = 1'b0;
    meet_cycle = 0;
    counter_mark = 0;
    frames_base = 0;
    pulses_base = 0;
    core_release_cycle = 0;
    watch_ready = 1'b0;
    core_low_count = 0;
    axi_low_count = 0;
    sample_taken = 1'b0;
    record_taken = 1'b0;
    state_valid_seen = 1'b0;
    state_taken = 1'b0;
    compensated_valid_seen = 1'b0;
    compensated_taken = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    b_taken = 1'b0;
    ar_taken = 1'b0;
    r_taken = 1'b0;
    b_response = OKAY;
    r_response = OKAY;
    r_data = '0;
    aw_cycle = 0;
    w_cycle = 0;
    ar_cycle = 0;
    shadow_defaults();
    axi_op = '{default: 0};
    axi_busy = 1'b0;
    writer_enable = 1'b0;
    axi_phase = PHASE_REQUEST;
    axi_wait = 0;
    axi_address_done = 1'b0;
    axi_data_done = 1'b0;
    axi_read_done = 1'b0;
    axi_completed = 0;
    axi_aborts = 0;
    axi_write_cycle = 0;
    axi_read_cycle = 0;
    axi_last_data = '0;
    axi_finish_cycle = 0;
    axi_previous_finish = 0;
    release_op_valid = 1'b0;
    release_op = '{default: 0};
    sources_enable = 1'b0;
    sample_next = 0;
    sample_offered = 0;
    sample_valid = 1'b0;
    record_next = 0;
    record_offered = 0;
    record_valid = 1'b0;
    resync_play = 0;
    resync_jump = 1'b0;
    resync_pending = 1'b0;
    burst_length = 8;
    burst_gap = 0;
    sample_burst_left = 0;
    sample_gap_left = 0;
    record_burst_left = 0;
    record_gap_left = 0;
    set_sources(SOURCE_ALWAYS);
    set_sinks(SINK_ALWAYS);
    state_stall_start = 0;
    state_stall_end = 0;
    compensated_stall_start = 0;
    compensated_stall_end = 0;
    core_reset_request = 1'b0;
    core_reset_aligned = 1'b0;
    core_reset_length = 0;
    core_reset_active = 1'b0;
    axi_reset_request = 1'b0;
    axi_reset_aligned = 1'b0;
    axi_reset_late_release = 1'b0;
    axi_reset_length = 0;
    axi_reset_active = 1'b0;
    axi_release_pending = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    running = 1'b1;
    #0.001;
    $display("[0] test %0s, core_clk period %.3f ns", test_name, period_ns);
    power_on();

    case (test_name)
      "workload": run_workload();
      "partial": run_partial();
      "idle": run_idle();
      "geometry": run_geometry();
      "registers": run_registers();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "pairing": run_pairing();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "dark": run_dark();
      default: fail({"unknown test ", test_name});
    endcase

    // Let any stray beat show itself
    step(200);
    check_accounts();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
