// Smoke bench of xtc_top

module top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int NUM_TILES = 16;
  localparam int SCAN_CHAINS = 2 * NUM_TILES + 5;
  localparam int MAX_BEATS = 8192;

  // Clocks, axi_clk rising on every other core_clk edge
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    #0.5;
    forever begin
      axi_clk = ~axi_clk;
      #1;
    end
  end

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Block under test
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [47:0]  s_smp_tdata = '0;
  logic         s_smp_tvalid = 1'b0;
  logic         s_smp_tready;
  logic         s_smp_tlast = 1'b0;
  logic         s_smp_tuser = 1'b0;
  logic [511:0] s_st_tdata = '0;
  logic         s_st_tvalid = 1'b0;
  logic         s_st_tready;
  logic         s_st_tlast = 1'b0;
  logic         s_st_tuser = 1'b0;
  logic [511:0] m_st_tdata;
  logic         m_st_tvalid;
  logic         m_st_tready = 1'b0;
  logic         m_st_tlast;
  logic         m_st_tuser;
  logic [51:0]  m_cmp_tdata;
  logic         m_cmp_tvalid;
  logic         m_cmp_tready = 1'b0;
  logic         m_cmp_tlast;
  logic         m_cmp_tuser;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;

  xtc_top #(
    .NUM_TILES (NUM_TILES)
  ) dut (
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
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Case files
  string       case_path;
  int          columns;
  int          rows;
  int          frames;
  int          beats_per_frame;
  int          beats;
  int          threshold0;
  int          threshold1;
  int          frame_k [64];
  int          frame_columns [64];
  int          frame_rows [64];
  int          frame_threshold0 [64];
  int          frame_threshold1 [64];
  int          frame_first [64];
  logic [47:0]  samples [MAX_BEATS];
  logic [511:0] state_in [MAX_BEATS];
  logic [511:0] state_out [MAX_BEATS];
  logic [51:0]  cmp_out [MAX_BEATS];
  logic [1:0]   pulse [MAX_BEATS];

  task automatic read_case();
    int    fd;
    string key;
    string value;
    fd = $fopen({case_path, "/manifest.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/manifest.txt", case_path);
    while ($fscanf(fd, "%s = %s\n", key, value) == 2) begin
      if (key == "columns") columns = value.atoi();
      if (key == "rows") rows = value.atoi();
      if (key == "frames") frames = value.atoi();
      if (key == "beats_per_frame") beats_per_frame = value.atoi();
      if (key == "beats") beats = value.atoi();
      if (key == "threshold0") threshold0 = value.atoi();
      if (key == "threshold1") threshold1 = value.atoi();
      for (int f = 0; f < 64; f++) begin
        if (key == $sformatf("k%0d", f)) frame_k[f] = value.atoi();
        if (key == $sformatf("columns%0d", f)) frame_columns[f] = value.atoi();
        if (key == $sformatf("rows%0d", f)) frame_rows[f] = value.atoi();
        if (key == $sformatf("threshold0_%0d", f)) frame_threshold0[f] = value.atoi();
        if (key == $sformatf("threshold1_%0d", f)) frame_threshold1[f] = value.atoi();
      end
    end
    $fclose(fd);

    // Fill in the frames that use the case-wide settings
    for (int f = 0; f < frames; f++) begin
      if (frame_columns[f] == 0) frame_columns[f] = columns;
      if (frame_rows[f] == 0) frame_rows[f] = rows;
      if (frame_threshold0[f] == 0) frame_threshold0[f] = threshold0;
      if (frame_threshold1[f] == 0) frame_threshold1[f] = threshold1;
      frame_first[f] = (f == 0) ? 0 : frame_first[f-1] + frame_columns[f-1] * frame_rows[f-1] / 2;
    end
    columns = frame_columns[0];
    rows = frame_rows[0];
    beats_per_frame = columns * rows / 2;
    $readmemh({case_path, "/samples.hex"}, samples, 0, beats - 1);
    $readmemh({case_path, "/state_in.hex"}, state_in, 0, beats - 1);
    $readmemh({case_path, "/state_out.hex"}, state_out, 0, beats - 1);
    $readmemh({case_path, "/cmp_out.hex"}, cmp_out, 0, beats - 1);
    $readmemh({case_path, "/pulse.hex"}, pulse, 0, beats - 1);
  endtask

  // Run settings
  string sink_mode = "ready";
  string scenario = "none";
  int    source_gap = 0;
  int    failures = 0;
  int    checks = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // Register access, driven and sampled at the falling edge of axi_clk
  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    logic address_done;
    logic data_done;
    @(negedge axi_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'b1111;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!address_done || !data_done) begin
      if (s_axil_awready) address_done = 1'b1;
      if (s_axil_wready) data_done = 1'b1;
      @(negedge axi_clk);
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
    end
    while (!s_axil_bvalid) @(negedge axi_clk);
    response = s_axil_bresp;
    @(negedge axi_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge axi_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (!s_axil_arready) @(negedge axi_clk);
    @(negedge axi_clk);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) @(negedge axi_clk);
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge axi_clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic write_setting(logic [11:0] address, int value);
    logic [1:0] response;
    axi_write(address, value, response);
    if (response != 2'b00) fail($sformatf("write of %0d to 0x%03x answered %0d", value, address, response));
  endtask

  // Select a frame's geometry and write its settings
  task automatic write_frame_settings(int frame);
    columns = frame_columns[frame];
    rows = frame_rows[frame];
    beats_per_frame = columns * rows / 2;
    write_setting(12'h004, columns);
    write_setting(12'h008, rows);
    write_setting(12'h00c, frame_k[frame]);
    write_setting(12'h010, frame_threshold0[frame]);
    write_setting(12'h014, frame_threshold1[frame]);
  endtask

  // Expected state beats, in the order the records are taken
  typedef enum int {STRICT, TOLERANT, UNCHANGED} expect_mode_t;

  typedef struct {
    logic [511:0] processed;
    logic [511:0] unchanged;
    logic [51:0]  compensated;
    logic         last;
    logic         user;
    int           frame;
    expect_mode_t mode;
  } expected_t;

  expected_t    st_expected [$];
  logic [51:0]  cmp_expected [$];
  logic [53:0]  cmp_received [$];
  int           tolerant_frame = -1;
  logic         tolerant_passed = 1'b0;
  int           abandoned_updated = 0;
  int           abandoned_unchanged = 0;

  // Sources, driven at the falling edge
  int  smp_first_cycle;
  int  smp_last_cycle;
  int  st_first_cycle;
  int  st_last_cycle;
  bit  abort_sources = 0;

  task automatic drive_samples(int first, int count, int wrong_last = -1);
    @(negedge core_clk);
    for (int i = 0; (i < count) && !abort_sources; i++) begin
      if (source_gap > 0) begin
        while (($urandom % 100) < source_gap) begin
          s_smp_tvalid = 1'b0;
          @(negedge core_clk);
        end
      end
      s_smp_tvalid = 1'b1;
      s_smp_tdata = samples[first + (i % beats_per_frame)];
      s_smp_tuser = (i == 0);
      s_smp_tlast = ((i % (columns / 2)) == (columns / 2 - 1)) ^ (i == wrong_last);
      while (!s_smp_tready && !abort_sources) @(negedge core_clk);
      if (i == 0) smp_first_cycle = int'(cycle);
      smp_last_cycle = int'(cycle);
      @(negedge core_clk);
    end
    s_smp_tvalid = 1'b0;
  endtask

  task automatic drive_records(int first, int count, int frame, expect_mode_t mode, logic start = 1'b1,
                              logic unchanged_first = 1'b0);
    @(negedge core_clk);
    for (int i = 0; (i < count) && !abort_sources; i++) begin
      expected_t entry;
      int        index;
      index = first + (i % beats_per_frame);
      if (source_gap > 0) begin
        while (($urandom % 100) < source_gap) begin
          s_st_tvalid = 1'b0;
          @(negedge core_clk);
        end
      end
      s_st_tvalid = 1'b1;
      s_st_tdata = state_in[index];
      s_st_tuser = (i == 0) && start;
      s_st_tlast = ((i % (columns / 2)) == (columns / 2 - 1));
      while (!s_st_tready && !abort_sources) @(negedge core_clk);
      if (abort_sources) break;
      entry.processed = state_out[index];
      entry.unchanged = state_in[index];
      entry.compensated = cmp_out[index];
      entry.last = s_st_tlast;
      entry.user = s_st_tuser;
      entry.frame = frame;
      entry.mode = ((i == 0) && unchanged_first) ? UNCHANGED : mode;
      st_expected.push_back(entry);
      if (i == 0) st_first_cycle = int'(cycle);
      st_last_cycle = int'(cycle);
      @(negedge core_clk);
    end
    s_st_tvalid = 1'b0;
  endtask

  // Sinks, set at the falling edge for the rest of the cycle
  logic st_seen = 1'b0;
  logic cmp_seen = 1'b0;

  always @(negedge core_clk) begin
    unique case (sink_mode)
      "ready": begin
        m_st_tready = 1'b1;
        m_cmp_tready = 1'b1;
      end
      "random": begin
        m_st_tready = ($urandom % 100) < 60;
        m_cmp_tready = ($urandom % 100) < 60;
      end
      "alternate": begin
        m_st_tready = cycle[0];
        m_cmp_tready = cycle[1];
      end
      default: begin
        // Raise ready only in the cycle after valid was seen
        m_st_tready = st_seen && m_st_tvalid;
        m_cmp_tready = cmp_seen && m_cmp_tvalid;
        st_seen = m_st_tvalid && !m_st_tready;
        cmp_seen = m_cmp_tvalid && !m_cmp_tready;
      end
    endcase
  end

  // Check every output beat
  // A record of an abandoned frame comes back either updated or unchanged,
  // updated ones first, and only updated ones make a compensated beat.
  longint accept_cycle [$];
  int     st_count = 0;
  int     cmp_count = 0;
  int     max_latency = 0;
  int     expected_pulses = 0;
  bit     measure_latency = 1;

  always @(negedge core_clk) begin
    #0.1;
    if (s_st_tvalid && s_st_tready) begin
      accept_cycle.push_back(cycle);
    end

    if (m_st_tvalid && m_st_tready) begin
      expected_t entry;
      logic      processed;
      checks++;
      if (st_expected.size() == 0) begin
        fail($sformatf("m_st beat %0d with no record outstanding", st_count));
      end else begin
        entry = st_expected.pop_front();
        processed = 1'b0;
        if (entry.frame != tolerant_frame) begin
          tolerant_frame = entry.frame;
          tolerant_passed = 1'b0;
        end
        unique case (entry.mode)
          STRICT: begin
            processed = 1'b1;
            if (m_st_tdata !== entry.processed) fail($sformatf("m_st beat %0d differs from the model", st_count));
          end
          UNCHANGED: begin
            abandoned_unchanged++;
            if (m_st_tdata !== entry.unchanged) fail($sformatf("m_st beat %0d is not the record sent", st_count));
          end
          default: begin
            if (!tolerant_passed && (m_st_tdata === entry.processed)) begin
              processed = 1'b1;
              abandoned_updated++;
            end else if (m_st_tdata === entry.unchanged) begin
              tolerant_passed = 1'b1;
              abandoned_unchanged++;
            end else begin
              fail($sformatf("m_st beat %0d is neither the update nor the record sent", st_count));
            end
          end
        endcase
        if (m_st_tuser !== entry.user) fail($sformatf("m_st beat %0d tuser %0b", st_count, m_st_tuser));
        if (m_st_tlast !== entry.last) fail($sformatf("m_st beat %0d tlast %0b", st_count, m_st_tlast));
        if (processed) cmp_expected.push_back(entry.compensated);
        if (measure_latency && (accept_cycle.size() > 0)) begin
          int latency;
          latency = int'(cycle - accept_cycle.pop_front());
          if (latency > max_latency) max_latency = latency;
        end
      end
      st_count++;
    end

    if (m_cmp_tvalid && m_cmp_tready) begin
      cmp_received.push_back({m_cmp_tlast, m_cmp_tuser, m_cmp_tdata});
      cmp_count++;
    end

    while ((cmp_expected.size() > 0) && (cmp_received.size() > 0)) begin
      logic [51:0] model;
      logic [53:0] beat;
      model = cmp_expected.pop_front();
      beat = cmp_received.pop_front();
      checks++;
      if (beat[51:0] !== model) fail($sformatf("m_cmp beat is %013x, model %013x", beat[51:0], model));
    end

    // Drop what a core reset loses
    if (!core_rst_n) begin
      st_expected.delete();
      cmp_expected.delete();
      cmp_received.delete();
      accept_cycle.delete();
    end
  end

  // Check ready and valid while the core is in reset
  int   reset_release_cycle = -1;
  int   ready_cycle = -1;
  logic reset_seen = 1'b0;

  // The outputs answer from the first edge that samples the reset
  always @(negedge core_clk) begin
    #0.1;
    if (!core_rst_n) begin
      reset_release_cycle = -1;
      ready_cycle = -1;
      if (reset_seen && (s_smp_tready || s_st_tready || m_st_tvalid || m_cmp_tvalid)) begin
        fail("ready or valid high while core_rst_n is low");
      end
      reset_seen = 1'b1;
    end else if (reset_release_cycle < 0) begin
      reset_release_cycle = int'(cycle);
      reset_seen = 1'b0;
    end
    if (core_rst_n && (reset_release_cycle >= 0) && s_smp_tready && (ready_cycle < 0)) begin
      ready_cycle = int'(cycle);
      if (ready_cycle - reset_release_cycle > 8) begin
        fail($sformatf("s_smp_tready raised %0d cycles after the reset", ready_cycle - reset_release_cycle));
      end
    end
  end

  // Trace the handshakes on request
  int trace_cycles = 0;

  always @(negedge core_clk) begin
    #0.1;
    if (cycle < trace_cycles) begin
      $display("%0d smp %b%b st %b%b m_st %b%b m_cmp %b%b hold %b", cycle, s_smp_tvalid, s_smp_tready,
               s_st_tvalid, s_st_tready, m_st_tvalid, m_st_tready, m_cmp_tvalid, m_cmp_tready, dut.hold);
    end
  end

  // Stop a run that hangs
  int cycle_limit = 400000;

  always @(posedge core_clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("no progress, %0d state and %0d compensated beats", st_count, cmp_count));
      $display("RESULT fail");
      $finish;
    end
  end

  // Wait until every record taken has come back
  task automatic wait_outputs(string what);
    int waited;
    waited = 0;
    while ((st_expected.size() > 0) || (cmp_expected.size() > 0)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20 * beats_per_frame + 4000) begin
        fail($sformatf("%s: %0d records and %0d compensated beats still outstanding", what, st_expected.size(), cmp_expected.size()));
        return;
      end
    end
    repeat (4) @(negedge core_clk);
  endtask

  task automatic expect_error(logic [3:0] bits);
    logic [31:0] value;
    logic [1:0]  response;
    axi_read(12'h018, value, response);
    checks++;
    if (value[3:0] !== bits) fail($sformatf("ERROR reads %0x, expected %0x", value[3:0], bits));
    axi_write(12'h018, 32'hf, response);
    axi_read(12'h018, value, response);
    if (value[3:0] !== 4'h0) fail($sformatf("ERROR reads %0x after the clear", value[3:0]));
  endtask

  // Run one clean frame of the case
  task automatic clean_frame(int frame);
    int first;
    write_frame_settings(frame);
    first = frame_first[frame];
    for (int j = first; j < first + beats_per_frame; j++) begin
      expected_pulses += int'(pulse[j][0]) + int'(pulse[j][1]);
    end
    fork
      drive_samples(first, beats_per_frame);
      drive_records(first, beats_per_frame, frame, STRICT);
    join
    wait_outputs($sformatf("frame %0d", frame));
    $display("frame %0d: samples %0.3f wells/cycle, records %0.3f wells/cycle, max latency %0d",
             frame, 2.0 * beats_per_frame / (smp_last_cycle - smp_first_cycle + 1),
             2.0 * beats_per_frame / (st_last_cycle - st_first_cycle + 1), max_latency);
  endtask

  // Run a frame with a framing error, then a clean one
  task automatic error_scenario();
    int cut;
    cut = columns / 2 + 5;
    write_frame_settings(0);
    measure_latency = 0;
    unique case (scenario)
      "early_smp_tuser", "early_smp_tuser_row0": begin
        if (scenario == "early_smp_tuser_row0") cut = 5;
        fork
          begin
            drive_samples(0, cut);
            drive_samples(0, beats_per_frame);
          end
          begin
            drive_records(0, beats_per_frame, 0, TOLERANT);
            drive_records(0, beats_per_frame, 1, STRICT);
          end
        join
        wait_outputs("frame after an early s_smp_tuser");
        expect_error(4'b0001);
      end
      "late_smp_tuser": begin
        fork
          begin
            drive_samples(0, beats_per_frame + 2);
            drive_samples(0, beats_per_frame);
          end
          begin
            drive_records(0, beats_per_frame, 0, STRICT);
            drive_records(0, beats_per_frame, 1, STRICT);
          end
        join
        wait_outputs("frame after a late s_smp_tuser");
        expect_error(4'b0001);
      end
      "smp_tlast": begin
        fork
          begin
            drive_samples(0, beats_per_frame, cut);
            drive_samples(0, beats_per_frame);
          end
          begin
            drive_records(0, beats_per_frame, 0, TOLERANT);
            drive_records(0, beats_per_frame, 1, STRICT);
          end
        join
        wait_outputs("frame after a wrong s_smp_tlast");
        expect_error(4'b0010);
      end
      "early_st_tuser": begin
        fork
          begin
            drive_samples(0, beats_per_frame);
            drive_samples(0, beats_per_frame);
          end
          begin
            drive_records(0, cut, 0, TOLERANT);
            drive_records(0, beats_per_frame, 1, STRICT, 1'b1, 1'b1);
          end
        join
        wait_outputs("frame after an early s_st_tuser");
        expect_error(4'b0100);
      end
      "missing_st_tuser": begin
        fork
          begin
            drive_samples(0, beats_per_frame);
            drive_samples(0, beats_per_frame);
            drive_samples(0, beats_per_frame);
          end
          begin
            drive_records(0, beats_per_frame, 0, STRICT);
            drive_records(0, beats_per_frame, 1, UNCHANGED, 1'b0);
            drive_records(0, beats_per_frame, 2, STRICT);
          end
        join
        wait_outputs("frame after a missing s_st_tuser");
        expect_error(4'b0100);
      end
      "core_reset": begin
        fork
          drive_samples(0, beats_per_frame);
          drive_records(0, beats_per_frame, 0, TOLERANT);
          begin
            repeat (3 * columns / 2 + 40) @(negedge core_clk);
            abort_sources = 1;
            core_rst_n = 1'b0;
            repeat (4) @(negedge core_clk);
            core_rst_n = 1'b1;
          end
        join
        abort_sources = 0;
        repeat (10) @(negedge core_clk);
        fork
          drive_samples(0, beats_per_frame);
          drive_records(0, beats_per_frame, 1, STRICT);
        join
        wait_outputs("frame after a core reset");
        expect_error(4'b0000);
      end
      "axi_reset": begin
        fork
          drive_samples(0, beats_per_frame);
          drive_records(0, beats_per_frame, 0, STRICT);
          begin
            repeat (columns + 20) @(negedge core_clk);
            @(negedge axi_clk);
            axi_rst_n = 1'b0;
            repeat (2) @(negedge axi_clk);
            axi_rst_n = 1'b1;
          end
        join
        wait_outputs("frame across an axi reset");
        begin
          logic [31:0] value;
          logic [1:0]  response;
          axi_read(12'h00c, value, response);
          checks++;
          if (value != 6) fail($sformatf("K reads %0d after the axi reset", value));
        end
        write_frame_settings(0);
        fork
          drive_samples(0, beats_per_frame);
          drive_records(0, beats_per_frame, 1, STRICT);
        join
        wait_outputs("frame after an axi reset");
        expect_error(4'b0000);
      end
      default: fail({"unknown scenario ", scenario});
    endcase
  endtask

  // Run
  initial begin
    logic [31:0] value;
    logic [1:0]  response;

    if (!$value$plusargs("case=%s", case_path)) case_path = "tests/cases/narrow";
    void'($value$plusargs("sink=%s", sink_mode));
    void'($value$plusargs("gap=%d", source_gap));
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("trace=%d", trace_cycles));
    read_case();
    $display("run %s: %0d x %0d, %0d frames, %0d tiles, sink %s, source gap %0d%%, scenario %s",
             case_path, rows, columns, frames, NUM_TILES, sink_mode, source_gap, scenario);

    // Reset both domains
    repeat (6) @(negedge core_clk);
    if (s_axil_awready || s_axil_arready) fail("register ready high in reset");
    @(negedge axi_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (12) @(negedge core_clk);
    if (ready_cycle < 0) fail("s_smp_tready not raised after reset");

    axi_read(12'h000, value, response);
    checks++;
    if (value != 32'h5854_4331) fail($sformatf("ID reads %08x", value));

    if (scenario == "none") begin
      for (int f = 0; f < frames; f++) begin
        clean_frame(f);
      end
      axi_read(12'h01c, value, response);
      checks++;
      if (value != frames) fail($sformatf("FRAMES reads %0d for %0d", value, frames));
      axi_read(12'h020, value, response);
      checks++;
      if (value != expected_pulses) fail($sformatf("PULSES reads %0d for %0d", value, expected_pulses));
      expect_error(4'b0000);
    end else begin
      error_scenario();
    end

    repeat (100) @(negedge core_clk);
    if (st_expected.size() != 0) fail($sformatf("%0d records never came back", st_expected.size()));
    if (cmp_received.size() != 0) fail($sformatf("%0d compensated beats without a record", cmp_received.size()));

    if (measure_latency) begin
      $display("max latency %0d cycles", max_latency);
    end else begin
      $display("records outside a frame: %0d updated, %0d returned unchanged", abandoned_updated, abandoned_unchanged);
    end
    $display("%0d checks, %0d failures", checks, failures);
    $display("RESULT %s", (failures == 0) ? "pass" : "fail");
    $finish;
  end

endmodule
