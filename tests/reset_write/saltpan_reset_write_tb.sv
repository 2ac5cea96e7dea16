// Table writes around core reset pulses

module saltpan_reset_write_tb;

  localparam int ENTRIES = 96;
  localparam int MAX_SLOTS = 8;
  localparam int WRITES_PER_CASE = 3;
  localparam longint HCLK_PS = 2500;
  localparam longint DRIVE_PS = 100;
  localparam longint EDGE_GUARD_PS = 3;
  localparam int TRANSFER_LIMIT = 200;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_TABLES = 12'h400;
  localparam int KNOWN_ENTRY = 26;

  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;

  // Clocks and resets
  real     period_ns = 0.0;
  longint  period_ps = 0;
  longint  clk_high_ps = 0;
  longint  clk_low_ps = 0;
  longint  clk_offset_ps = 250;
  longint  phase_step_ps = 37;
  logic    clk = 1'b0;
  logic    hclk = 1'b0;
  logic    rst_n = 1'b0;
  logic    hresetn = 1'b0;
  bit      clock_ready = 1'b0;

  // Window in which the core clock must not change, and a one-off stretch of its low phase
  longint  hold_from_ps = -1;
  longint  hold_until_ps = -1;
  longint  clk_stretch_ps = 0;
  longint  last_rise_ps = -1;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_ps(input longint delay);
    if (delay > 0) begin
      #(real'(delay) / 1000.0);
    end
  endtask

  // Delay a clock edge that would fall inside the hold window to its end
  task automatic clear_hold();
    longint now;
    now = now_ps();
    if (now >= hold_from_ps && now <= hold_until_ps) begin
      wait_ps(hold_until_ps - now);
    end
  endtask

  initial begin : core_clock
    longint stretch;
    wait (clock_ready);
    wait_ps(clk_offset_ps);
    forever begin
      clear_hold();
      clk = 1'b1;
      last_rise_ps = now_ps();
      wait_ps(clk_high_ps);
      clear_hold();
      clk = 1'b0;
      stretch = clk_stretch_ps;
      clk_stretch_ps = 0;
      wait_ps(clk_low_ps + stretch);
    end
  end

  longint hclk_cycle = 0;
  longint hclk_first_ps = 917;

  initial begin : fabric_clock
    wait (clock_ready);
    wait_ps(hclk_first_ps);
    forever begin
      hclk = 1'b1;
      wait_ps(HCLK_PS / 2);
      hclk = 1'b0;
      wait_ps(HCLK_PS / 2);
    end
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
  end

  // Ports
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = TRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire         vox_ready;
  wire         pix_valid;
  wire         pix_last;
  wire [15:0]  scan_out;
  wire [255:0] pix_data;

  assign ahb_hready = ahb_hreadyout;

  saltpan_vrc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .vox_valid     (1'b0),
    .vox_ready     (vox_ready),
    .vox_data      ('0),
    .pix_valid     (pix_valid),
    .pix_ready     (1'b1),
    .pix_last      (pix_last),
    .pix_data      (pix_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Record the core reset pulses
  longint fall_ps = -1;
  longint rise_ps = -1;
  int     edges_in_pulse = 0;

  always @(negedge rst_n) begin
    fall_ps = now_ps();
    edges_in_pulse = 0;
  end

  always @(posedge rst_n) begin
    rise_ps = now_ps();
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      edges_in_pulse++;
    end
  end

  // Counts and failures
  int    failures = 0;
  int    case_number = 0;
  string case_label = "power-up";
  int    case_writes = 0;
  int    okay_writes = 0;
  int    error_writes = 0;
  int    in_flight_writes = 0;
  int    after_fall_writes = 0;
  int    case_stride = 1;
  int    cases_skipped = 0;
  int    refusals_in_reset = 0;
  int    late_refusals = 0;

  function automatic void fail(input string message);
    failures++;
    $display("reset_write: FAIL case %0d (%s) at %0.3f ns: %s", case_number, case_label, $realtime, message);
  endfunction

  // Check the response outputs at every edge once both resets have been released
  bit   watching = 1'b0;
  logic previous_hresp = 1'b0;
  logic previous_hreadyout = 1'b1;

  always @(posedge hclk) begin
    if (watching) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("hreadyout %b hresp %b unknown", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(previous_hresp === 1'b1 && previous_hreadyout === 1'b0)) begin
        fail("ERROR ends without its first cycle");
      end
      if (previous_hresp === 1'b1 && previous_hreadyout === 1'b0 && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
        fail($sformatf("ERROR second cycle shows hresp %b hreadyout %b", ahb_hresp, ahb_hreadyout));
      end
    end
    previous_hresp = ahb_hresp;
    previous_hreadyout = ahb_hreadyout;
  end

  // Transfer slots of the master
  // A gap of -1 drives the address phase in the data phase of the slot before, and a gap of g >= 0
  // drives it g idle cycles after that slot has ended.
  logic [11:0] slot_address [MAX_SLOTS];
  logic        slot_write [MAX_SLOTS];
  logic [31:0] slot_wdata [MAX_SLOTS];
  int          slot_gap [MAX_SLOTS];
  logic        slot_resp [MAX_SLOTS];
  logic [31:0] slot_rdata [MAX_SLOTS];
  longint      slot_sample_ps [MAX_SLOTS];
  longint      slot_end_ps [MAX_SLOTS];
  logic        slot_sampled_low [MAX_SLOTS];
  bit          slot_done [MAX_SLOTS];

  function automatic void slot_set(input int slot, input logic write, input logic [11:0] address,
                                   input logic [31:0] data, input int gap);
    slot_address[slot] = address;
    slot_write[slot] = write;
    slot_wdata[slot] = data;
    slot_gap[slot] = gap;
    slot_resp[slot] = 1'bx;
    slot_rdata[slot] = 'x;
    slot_sample_ps[slot] = -1;
    slot_end_ps[slot] = -1;
    slot_sampled_low[slot] = 1'bx;
    slot_done[slot] = 1'b0;
  endfunction

  function automatic void drive_slot(input int slot);
    if (slot >= 0) begin
      ahb_hsel = 1'b1;
      ahb_htrans = TRANS_NONSEQ;
      ahb_haddr = slot_address[slot];
      ahb_hwrite = slot_write[slot];
      ahb_hsize = 3'd2;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_hwrite = 1'b0;
    end
  endfunction

  // Run slots 0 to count-1, starting at an hclk edge
  // Inputs change 100 ps after an edge, so the edge that samples an address phase is always
  // the one after it is driven.
  task automatic run_slots(input int count);
    int  driven;
    int  next;
    int  data_slot;
    int  idle;
    int  stuck;
    bit  taken;
    longint edge_time;

    driven = 0;
    next = 1;
    data_slot = -1;
    idle = 0;
    stuck = 0;
    wait_ps(DRIVE_PS);
    drive_slot(0);
    while (driven >= 0 || data_slot >= 0 || next < count) begin
      @(posedge hclk);
      edge_time = now_ps();
      taken = 1'b0;

      // End the data phase
      if (data_slot >= 0) begin
        if (ahb_hready === 1'b1) begin
          slot_resp[data_slot] = ahb_hresp;
          slot_rdata[data_slot] = ahb_hrdata;
          slot_end_ps[data_slot] = edge_time;
          slot_done[data_slot] = 1'b1;
          data_slot = -1;
          idle = 0;
        end else if (ahb_hready !== 1'b0) begin
          fail($sformatf("hready %b in the data phase of %h", ahb_hready, slot_address[data_slot]));
          break;
        end else if (++stuck > TRANSFER_LIMIT) begin
          fail($sformatf("transfer to %h never ends", slot_address[data_slot]));
          break;
        end
      end

      // Take the address phase
      if (driven >= 0 && ahb_hready === 1'b1) begin
        data_slot = driven;
        slot_sample_ps[driven] = edge_time;
        slot_sampled_low[driven] = !rst_n;
        driven = -1;
        stuck = 0;
        taken = 1'b1;
      end else if (driven >= 0 && ++stuck > TRANSFER_LIMIT) begin
        fail($sformatf("address phase of %h never taken", slot_address[driven]));
        break;
      end

      wait_ps(DRIVE_PS);
      if (taken) begin
        ahb_hwdata = slot_write[data_slot] ? slot_wdata[data_slot] : 32'd0;
      end
      if (driven < 0) begin
        if (next < count && slot_gap[next] < 0 && data_slot >= 0) begin
          driven = next++;
        end else if (next < count && data_slot < 0) begin
          if (idle >= slot_gap[next]) begin
            driven = next++;
          end else begin
            idle++;
          end
        end
        drive_slot(driven);
      end
    end
    drive_slot(-1);
  endtask

  // Single transfers outside the cases
  task automatic single(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic resp, output logic [31:0] rdata);
    @(posedge hclk);
    slot_set(0, write, address, data, 0);
    run_slots(1);
    resp = slot_resp[0];
    rdata = slot_rdata[0];
  endtask

  // Table model
  // Each value is the entry's known content, and entries whose content is not known are
  // written again before their next use.
  logic [26:0] model [ENTRIES];
  bit          model_known [ENTRIES];
  int          data_count = 0;

  function automatic logic [11:0] entry_address(input int entry);
    return ADDRESS_TABLES + 12'(4 * entry);
  endfunction

  // Give every write its own value, an odd multiple modulo 2^27
  function automatic logic [26:0] fresh_data();
    data_count++;
    return 27'(data_count * 27'h2A4_D3B5 + 27'h13_57AC);
  endfunction

  task automatic write_known(input int entry);
    logic        resp;
    logic [31:0] rdata;
    logic [26:0] data;
    data = fresh_data();
    single(1'b1, entry_address(entry), {5'd0, data}, resp, rdata);
    if (resp !== 1'b0) begin
      fail($sformatf("setup write %h to %h ends with hresp %b", data, entry_address(entry), resp));
      model_known[entry] = 1'b0;
      return;
    end
    model[entry] = data;
    model_known[entry] = 1'b1;
  endtask

  // Entries of one case
  int entry_pointer = 0;
  int case_entries [WRITES_PER_CASE];

  function automatic bit entry_used(input int entry, input int count);
    for (int i = 0; i < count; i++) begin
      if (case_entries[i] == entry) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void pick_entries(input bit known_first);
    int count;
    count = 0;
    if (known_first) begin
      case_entries[0] = KNOWN_ENTRY;
      count = 1;
    end
    while (count < WRITES_PER_CASE) begin
      entry_pointer = (entry_pointer + 7) % ENTRIES;
      if (!entry_used(entry_pointer, count) && !(known_first && entry_pointer == KNOWN_ENTRY)) begin
        case_entries[count++] = entry_pointer;
      end
    end
  endfunction

  // Gap patterns of the second and third writes
  int gap_patterns [4][2] = '{'{-1, 0}, '{0, 1}, '{-1, -1}, '{1, -1}};

  // Group counts
  int group_cases;
  int group_writes;
  int group_okay;
  int group_error;
  int group_failures;

  function automatic void group_start();
    group_cases = 0;
    group_writes = case_writes;
    group_okay = okay_writes;
    group_error = error_writes;
    group_failures = failures;
  endfunction

  function automatic void group_end(input string name);
    $display("reset_write: group %s: %0d cases, %0d writes, %0d OKAY, %0d ERROR, %0d failures", name,
             group_cases, case_writes - group_writes, okay_writes - group_okay, error_writes - group_error,
             failures - group_failures);
  endfunction

  // Move the fall and the rise of a pulse off the hclk edges
  // A reset edge within a few ps of the edge that samples an address phase would leave the
  // write's class to the simulator's order of events.
  function automatic longint off_hclk_edge(input longint time_ps, input longint edge_ps);
    longint phase;
    phase = (time_ps - edge_ps) % HCLK_PS;
    if (phase < 0) begin
      phase += HCLK_PS;
    end
    if (phase <= EDGE_GUARD_PS) begin
      return time_ps + EDGE_GUARD_PS + 1 - phase;
    end
    if (phase >= HCLK_PS - EDGE_GUARD_PS) begin
      return time_ps - (EDGE_GUARD_PS + 1) + (HCLK_PS - phase);
    end
    return time_ps;
  endfunction

  // One case
  // With clk_edges >= 0 the pulse falls lead_ps before a clk rising edge, spans clk_edges of
  // them and rises trail_ps after the last, and the first write is sampled at the after_rise-th
  // hclk edge after the rise. Otherwise the pulse falls fall_rel_ps from the edge T that samples
  // the first write and is width_ps wide. With hold set, no clk edge comes near the pulse.
  task automatic run_case(input string label, input longint fall_rel_ps, input longint width_ps, input bit hold,
                          input int clk_edges, input longint lead_ps, input longint trail_ps, input int after_rise,
                          input bit known_first);
    longint edge_ps;
    longint sample_edge_ps;
    longint fall_at;
    longint rise_at;
    longint first_rise;
    int     lead_edges;
    int     pattern;
    logic [26:0] old_value [WRITES_PER_CASE];
    logic [26:0] new_value [WRITES_PER_CASE];
    logic        write_resp [WRITES_PER_CASE];
    longint      write_sample_ps [WRITES_PER_CASE];
    longint      write_end_ps [WRITES_PER_CASE];
    logic        write_sampled_low [WRITES_PER_CASE];
    bit          write_done [WRITES_PER_CASE];
    logic        read_resp;
    logic [31:0] read_data;
    string       class_name;
    string       expected;
    bit          good;
    int          entry;

    case_number++;
    if (case_stride > 1 && (case_number % case_stride) != 0) begin
      cases_skipped++;
      return;
    end
    group_cases++;
    case_label = label;
    pick_entries(known_first);
    for (int i = 0; i < WRITES_PER_CASE; i++) begin
      if (!model_known[case_entries[i]]) begin
        write_known(case_entries[i]);
      end
    end

    // Step the clk phase and let the stretch pass
    @(posedge hclk);
    clk_stretch_ps = phase_step_ps;
    repeat (3) @(posedge hclk);
    edge_ps = now_ps();

    // Plan the pulse and the edge T
    if (clk_edges >= 0) begin
      first_rise = last_rise_ps + period_ps;
      while (first_rise - lead_ps < edge_ps + 600) begin
        first_rise += period_ps;
      end
      fall_at = first_rise - lead_ps;
      rise_at = first_rise + (clk_edges - 1) * period_ps + trail_ps;
      if (clk_edges == 0) begin
        rise_at = fall_at + trail_ps;
      end
      fall_at = off_hclk_edge(fall_at, edge_ps);
      rise_at = off_hclk_edge(rise_at, edge_ps);
      sample_edge_ps = edge_ps + HCLK_PS;
      while (sample_edge_ps <= rise_at) begin
        sample_edge_ps += HCLK_PS;
      end
      sample_edge_ps += (after_rise - 1) * HCLK_PS;
    end else begin
      sample_edge_ps = edge_ps + HCLK_PS;
      while (sample_edge_ps + fall_rel_ps < edge_ps + 600) begin
        sample_edge_ps += HCLK_PS;
      end
      fall_at = off_hclk_edge(sample_edge_ps + fall_rel_ps, edge_ps);
      rise_at = off_hclk_edge(fall_at + width_ps, edge_ps);
    end
    if (hold) begin
      hold_from_ps = fall_at - EDGE_GUARD_PS;
      hold_until_ps = rise_at + EDGE_GUARD_PS;
    end

    // Drive the pulse
    fork
      begin
        wait_ps(fall_at - now_ps());
        rst_n = 1'b0;
        wait_ps(rise_at - fall_at);
        rst_n = 1'b1;
      end
    join_none

    // Drive the writes from the edge before T
    lead_edges = int'((sample_edge_ps - edge_ps) / HCLK_PS) - 1;
    repeat (lead_edges) @(posedge hclk);
    if (now_ps() != sample_edge_ps - HCLK_PS) begin
      fail($sformatf("case starts at %0d ps, not at %0d ps", now_ps(), sample_edge_ps - HCLK_PS));
    end
    pattern = case_number % 4;
    for (int i = 0; i < WRITES_PER_CASE; i++) begin
      entry = case_entries[i];
      old_value[i] = model[entry];
      new_value[i] = fresh_data();
      slot_set(i, 1'b1, entry_address(entry), {5'd0, new_value[i]}, i == 0 ? 0 : gap_patterns[pattern][i - 1]);
    end
    run_slots(WRITES_PER_CASE);
    for (int i = 0; i < WRITES_PER_CASE; i++) begin
      write_resp[i] = slot_resp[i];
      write_sample_ps[i] = slot_sample_ps[i];
      write_end_ps[i] = slot_end_ps[i];
      write_sampled_low[i] = slot_sampled_low[i];
      write_done[i] = slot_done[i];
    end

    // Read back once the core is reachable again
    wait (rst_n === 1'b1);
    while (now_ps() < rise_at + 10 * HCLK_PS) begin
      @(posedge hclk);
    end
    hold_from_ps = -1;
    hold_until_ps = -1;
    if (hold && edges_in_pulse != 0) begin
      fail($sformatf("the pulse spans %0d clk edges, none planned", edges_in_pulse));
    end
    if (clk_edges >= 0 && edges_in_pulse != clk_edges) begin
      fail($sformatf("the pulse spans %0d clk edges, %0d planned", edges_in_pulse, clk_edges));
    end
    if (fall_ps != fall_at || rise_ps != rise_at) begin
      fail($sformatf("pulse from %0d to %0d ps, planned from %0d to %0d ps", fall_ps, rise_ps, fall_at, rise_at));
    end

    // Check each write against its read-back
    for (int i = 0; i < WRITES_PER_CASE; i++) begin
      entry = case_entries[i];
      single(1'b0, entry_address(entry), 32'd0, read_resp, read_data);
      case_writes++;
      if (write_resp[i] === 1'b0) begin
        okay_writes++;
      end else if (write_resp[i] === 1'b1) begin
        error_writes++;
      end
      if (!write_done[i]) begin
        class_name = "unfinished";
      end else if (write_sample_ps[i] > fall_at) begin
        class_name = "after the fall";
        after_fall_writes++;
      end else if (write_end_ps[i] > fall_at) begin
        class_name = "in flight";
        in_flight_writes++;
      end else begin
        class_name = "before the fall";
      end

      good = 1'b1;
      expected = "";
      if (read_resp !== 1'b0 || $isunknown(read_data)) begin
        good = 1'b0;
        expected = $sformatf("an OKAY read-back, got hresp %b", read_resp);
      end else if ($isunknown(write_resp[i])) begin
        good = 1'b0;
        expected = "a known response";
      end else if (write_sampled_low[i] === 1'b1 && write_resp[i] !== 1'b1) begin
        good = 1'b0;
        expected = "ERROR, as rst_n was low at the sampling edge";
      end else if (write_sample_ps[i] > rise_at && write_sample_ps[i] < rise_at + HCLK_PS && write_resp[i] !== 1'b1) begin
        good = 1'b0;
        expected = "ERROR, as the address phase was sampled at the first edge after the rise";
      end else if (write_sample_ps[i] >= rise_at + 8 * HCLK_PS && write_resp[i] !== 1'b0) begin
        good = 1'b0;
        expected = "OKAY, as the address phase was 8 hclk cycles after the rise";
      end else if (class_name == "before the fall" && write_resp[i] !== 1'b0) begin
        good = 1'b0;
        expected = "OKAY before the pulse";
      end else if (write_resp[i] === 1'b0 && read_data[26:0] !== new_value[i]) begin
        good = 1'b0;
        expected = $sformatf("%h after OKAY", new_value[i]);
      end else if (write_resp[i] === 1'b1 && class_name == "after the fall" && read_data[26:0] !== old_value[i]) begin
        good = 1'b0;
        expected = $sformatf("%h unchanged after ERROR", old_value[i]);
      end else if (write_resp[i] === 1'b1 && class_name == "in flight" && read_data[26:0] !== old_value[i] &&
                   read_data[26:0] !== new_value[i]) begin
        good = 1'b0;
        expected = $sformatf("%h or %h", old_value[i], new_value[i]);
      end else if (read_data[31:27] !== 5'd0) begin
        good = 1'b0;
        expected = "bits 31 to 27 zero";
      end
      if (write_sampled_low[i] === 1'b1 && write_done[i]) begin
        refusals_in_reset++;
        if (write_end_ps[i] - write_sample_ps[i] != 2 * HCLK_PS) begin
          late_refusals++;
          if (late_refusals <= 5) begin
            $display("reset_write: note case %0d (%s): write sampled at %0.3f ns with rst_n low ends %0d hclk edges later",
                     case_number, case_label, real'(write_sample_ps[i]) / 1000.0,
                     (write_end_ps[i] - write_sample_ps[i]) / HCLK_PS);
          end
        end
      end
      if (!good) begin
        fail($sformatf("write %0d driven at %0.3f ns, %s: address %h data %h sampled at %0.3f ns, %s, read back %h, expected %s (pulse %0.3f to %0.3f ns)",
                       i, real'(write_sample_ps[i] - HCLK_PS + DRIVE_PS) / 1000.0, class_name, entry_address(entry),
                       new_value[i], real'(write_sample_ps[i]) / 1000.0,
                       write_resp[i] === 1'b0 ? "OKAY" : write_resp[i] === 1'b1 ? "ERROR" : $sformatf("hresp %b", write_resp[i]),
                       read_data, expected, real'(fall_at) / 1000.0, real'(rise_at) / 1000.0));
      end
      if (read_resp === 1'b0 && !$isunknown(read_data)) begin
        model[entry] = read_data[26:0];
        model_known[entry] = 1'b1;
      end else begin
        model_known[entry] = 1'b0;
      end
    end
  endtask

  // Groups of cases
  task automatic group_sweep(input string name, input int passes);
    group_start();
    for (int pass = 0; pass < passes; pass++) begin
      for (longint ahead = 5; ahead <= 200; ahead += 5) begin
        run_case($sformatf("%s, 30 ps pulse ending %0d ps before T", name, ahead), -ahead - 30, 30, 1'b1, -1, 0, 0,
                 0, 1'b1);
      end
    end
    group_end(name);
  endtask

  task automatic group_period(input string name);
    group_start();
    for (longint ahead = 230; ahead <= 2600; ahead += 70) begin
      run_case($sformatf("%s, 30 ps pulse ending %0d ps before T", name, ahead), -ahead - 30, 30, 1'b1, -1, 0, 0,
               0, 1'b0);
    end
    for (longint ahead = 2900; ahead <= 20000; ahead += 550) begin
      run_case($sformatf("%s, 30 ps pulse ending %0d ps before T", name, ahead), -ahead - 30, 30, 1'b1, -1, 0, 0,
               0, 1'b0);
    end
    group_end(name);
  endtask

  task automatic group_edges(input string name);
    int     spans [6] = '{1, 2, 3, 4, 6, 9};
    longint lead;
    longint trail;
    group_start();
    foreach (spans[s]) begin
      for (int position = 0; position < 3; position++) begin
        lead = 15 + (period_ps - 30) * position / 2;
        trail = period_ps - lead;
        for (int after = 1; after <= 5; after++) begin
          run_case($sformatf("%s, pulse over %0d clk edges, lead %0d ps, write at hclk edge %0d after the rise",
                             name, spans[s], lead, after), 0, 0, 1'b0, spans[s], lead, trail, after, 1'b0);
        end
      end
    end
    group_end(name);
  endtask

  task automatic group_after_rise(input string name);
    group_start();
    for (int after = 1; after <= 8; after++) begin
      for (int position = 0; position < 4; position++) begin
        run_case($sformatf("%s, 30 ps pulse %0d ps after a clk edge, write at hclk edge %0d after the rise", name,
                           40 + 140 * position, after), 0, 0, 1'b1, 0, period_ps - 40 - 140 * position, 30, after,
                 1'b0);
      end
    end
    group_end(name);
  endtask

  task automatic group_address(input string name);
    longint falls [10] = '{2350, 2000, 1500, 1000, 600, 300, 150, 60, 20, 8};
    longint widths [6] = '{60, 300, 1600, 2450, 4000, 10000};
    group_start();
    foreach (falls[f]) begin
      foreach (widths[w]) begin
        run_case($sformatf("%s, %0d ps pulse falling %0d ps before T", name, widths[w], falls[f]), -falls[f],
                 widths[w], 1'b0, -1, 0, 0, 0, 1'b1);
      end
    end
    group_end(name);
  endtask

  task automatic group_flight(input string name);
    longint falls [15] = '{50, 300, 800, 1300, 2000, 2600, 3300, 4100, 5000, 6200, 7500, 9000, 11000, 13000, 15000};
    longint widths [3] = '{30, 1600, 6000};
    group_start();
    foreach (falls[f]) begin
      foreach (widths[w]) begin
        run_case($sformatf("%s, %0d ps pulse falling %0d ps after T", name, widths[w], falls[f]), falls[f],
                 widths[w], widths[w] == 30, -1, 0, 0, 0, 1'b0);
      end
    end
    group_end(name);
  endtask

  // The 1.6 ns pulse that falls 338 ps before the address phase is driven and rises inside it
  task automatic group_long_pulse(input string name);
    group_start();
    for (int repeat_index = 0; repeat_index < 12; repeat_index++) begin
      run_case($sformatf("%s, 1600 ps pulse falling 338 ps before the address phase", name),
               -(HCLK_PS - DRIVE_PS) - 338, 1600, 1'b0, -1, 0, 0, 0, 1'b1);
    end
    group_end(name);
  endtask

  // Main sequence
  initial begin : main
    int          lanes;
    logic        resp;
    logic [31:0] rdata;
    string       verdict;

    // Read the plusargs
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("reset_write: no +period_ns given");
      $display("RESET WRITE FAIL: no clk period");
      $error("no clk period");
      $finish;
    end
    period_ps = longint'(period_ns * 1000.0);
    if (period_ps != 625 && period_ps != 667) begin
      $display("reset_write: +period_ns=%0f is neither 0.625 nor 0.667", period_ns);
      $display("RESET WRITE FAIL: bad clk period");
      $error("bad clk period");
      $finish;
    end
    void'($value$plusargs("clk_offset_ps=%d", clk_offset_ps));
    void'($value$plusargs("phase_step_ps=%d", phase_step_ps));
    void'($value$plusargs("case_stride=%d", case_stride));
    if (case_stride < 1) begin
      case_stride = 1;
    end
    clk_high_ps = (period_ps + 1) / 2;
    clk_low_ps = period_ps - clk_high_ps;
    $display("reset_write: clk period %0d ps, start offset %0d ps, phase step %0d ps, hclk period %0d ps",
             period_ps, clk_offset_ps, phase_step_ps, HCLK_PS);

    // Power up with both resets low and both clocks running
    clock_ready = 1'b1;
    #20.3;
    hresetn = 1'b1;
    #4.9;
    rst_n = 1'b1;
    repeat (20) @(posedge hclk);
    watching = 1'b1;

    // Check the identity and LANES
    single(1'b0, ADDRESS_ID, 32'd0, resp, rdata);
    if (resp !== 1'b0 || rdata[31:8] !== 24'h535601) begin
      fail($sformatf("ID read gives %h hresp %b", rdata, resp));
    end
    if ($value$plusargs("lanes=%d", lanes) && rdata !== 32'h5356_0100 + 32'(lanes)) begin
      fail($sformatf("ID reads %h, LANES %0d expected", rdata, lanes));
    end
    $display("reset_write: ID %h", rdata);

    // Write every entry once and read it back
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_known(entry);
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      single(1'b0, entry_address(entry), 32'd0, resp, rdata);
      if (resp !== 1'b0 || rdata !== {5'd0, model[entry]}) begin
        fail($sformatf("power-up read of %h gives %h hresp %b, expected %h", entry_address(entry), rdata, resp,
                       model[entry]));
      end
    end
    $display("reset_write: %0d entries written and read back at %0.3f ns", ENTRIES, $realtime);

    // Run the groups
    group_sweep("sweep", 5);
    group_period("period");
    group_after_rise("after-rise");
    group_edges("edges");
    group_address("address");
    group_flight("flight");
    group_long_pulse("long-pulse");

    // Read every entry again for writes that landed late
    case_label = "final read-back";
    repeat (20) @(posedge hclk);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      single(1'b0, entry_address(entry), 32'd0, resp, rdata);
      if (model_known[entry] && (resp !== 1'b0 || rdata !== {5'd0, model[entry]})) begin
        fail($sformatf("final read of %h gives %h hresp %b, expected %h", entry_address(entry), rdata, resp,
                       model[entry]));
      end
    end

    // Give the verdict
    $display("reset_write: %0d writes sampled while rst_n was low, %0d of them not refused at once",
             refusals_in_reset, late_refusals);
    verdict = $sformatf("%0d cases (%0d skipped), %0d writes (%0d after the fall, %0d in flight), %0d OKAY, %0d ERROR, %0d failures",
                        case_number, cases_skipped, case_writes, after_fall_writes, in_flight_writes, okay_writes,
                        error_writes, failures);
    if (okay_writes == 0) begin
      $display("reset_write: no write ended with OKAY");
    end
    if (error_writes == 0) begin
      $display("reset_write: no write ended with ERROR");
    end
    if (failures == 0 && okay_writes > 0 && error_writes > 0) begin
      $display("RESET WRITE PASS: %s", verdict);
    end else begin
      $display("RESET WRITE FAIL: %s", verdict);
      $error("reset write check failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin : watchdog
    #2000000.0;
    $display("RESET WRITE FAIL: watchdog at %0.3f ns in case %0d", $realtime, case_number);
    $error("watchdog");
    $finish;
  end

endmodule
