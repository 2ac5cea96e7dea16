// Tap copy miter

module copy_miter #(
  parameter int LANES = 4,
  parameter bit CHECK_Y = 1'b1,
  parameter bit CHECK_Z = 1'b1,
  parameter bit LEMMAS = 1'b1,
  localparam int LANE_BITS = $clog2(LANES),
  localparam int BEAT_BITS = 6 - LANE_BITS,
  localparam int POSITION_BITS = 12 - LANE_BITS
) (
  input  logic                clk,
  input  logic                core_rst_n_in,
  input  logic                vox_valid_in,
  input  logic [16*LANES-1:0] vox_data_in,
  input  logic                pending_valid_in,
  input  logic [1:0]          pending_level_in,
  input  logic [8:0]          pending_depth_in,
  input  logic [15:0]         pending_x_offset_in,
  input  logic [19:0]         pending_x_drift_in,
  input  logic [15:0]         pending_x_slope_in,
  input  logic [15:0]         pending_y_offset_in,
  input  logic [19:0]         pending_y_drift_in,
  input  logic [15:0]         pending_y_slope_in,
  input  logic [15:0]         pending_z_offset_in,
  input  logic [19:0]         pending_z_drift_in,
  input  logic                readout_last_read_in,
  input  logic                table_write_in,
  input  logic [1:0]          table_select_in,
  input  logic [4:0]          table_index_in,
  input  logic [26:0]         table_write_data_in
);

  logic [1:0]          edges = 2'd0;
  logic                started;

  logic                core_rst_n;
  logic                vox_valid;
  logic [16*LANES-1:0] vox_data;
  logic                pending_valid;
  logic [1:0]          pending_level;
  logic [8:0]          pending_depth;
  logic [15:0]         pending_x_offset;
  logic [19:0]         pending_x_drift;
  logic [15:0]         pending_x_slope;
  logic [15:0]         pending_y_offset;
  logic [19:0]         pending_y_drift;
  logic [15:0]         pending_y_slope;
  logic [15:0]         pending_z_offset;
  logic [19:0]         pending_z_drift;
  logic                readout_last_read;
  logic                table_write;
  logic [1:0]          table_select;
  logic [4:0]          table_index;
  logic [26:0]         table_write_data;

  // Ingress outputs
  logic                pending_take;
  logic                readout_owed;
  logic [1:0]          readout_level;
  logic                section_active;
  logic                running;
  logic                valid_s0;
  logic [16*LANES-1:0] data_s0;
  logic                line_first_s0;
  logic                line_last_s0;
  logic                slice_last_s0;
  logic [BEAT_BITS-1:0] beat_s0;
  logic                complete_s0;
  logic                q_line_last_s0;
  logic                q_slice_last_s0;
  logic                q_line_first_s0;
  logic                q_line_final_s0;
  logic                q_parity_s0;
  logic                q_composite_s0;
  logic                q_first_s0;
  logic                q_end_s0;
  logic [POSITION_BITS-1:0] q_position_s0;

  // Stage control
  logic [23:0]         valid;
  logic                section_end_s23;

  // Generator outputs, new and reference
  logic                new_q_in_range_s1;
  logic [LANES-1:0][1:0][44:0] new_y_tap_copy;
  logic [LANES-1:0][1:0][44:0] new_z_tap_copy;
  logic                reference_q_in_range_s1;
  logic [LANES-1:0][1:0][44:0] reference_y_tap_copy;
  logic [LANES-1:0][1:0][44:0] reference_z_tap_copy;

  // Count the first rising edges
  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  assign started = edges != 2'd0;

  // Take every free input through a flop on clk
  // The register file, the reset synchronizer and the stream source drive these
  // signals from flops on clk, so they change only at a rising edge. A free
  // input could otherwise change while clk is low and pass through a gate latch.
  always_ff @(posedge clk) begin
    core_rst_n <= core_rst_n_in;
    vox_valid <= vox_valid_in;
    vox_data <= vox_data_in;
    pending_valid <= pending_valid_in;
    pending_level <= pending_level_in;
    pending_depth <= pending_depth_in;
    pending_x_offset <= pending_x_offset_in;
    pending_x_drift <= pending_x_drift_in;
    pending_x_slope <= pending_x_slope_in;
    pending_y_offset <= pending_y_offset_in;
    pending_y_drift <= pending_y_drift_in;
    pending_y_slope <= pending_y_slope_in;
    pending_z_offset <= pending_z_offset_in;
    pending_z_drift <= pending_z_drift_in;
    readout_last_read <= readout_last_read_in;
    table_write <= table_write_in;
    table_select <= table_select_in;
    table_index <= table_index_in;
    table_write_data <= table_write_data_in;
  end

  // Issue the beats
  vox_ingress #(.LANES(LANES)) u_vox_ingress (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .vox_valid         (vox_valid),
    .vox_ready         (),
    .vox_data          (vox_data),
    .pending_valid     (pending_valid),
    .pending_level     (pending_level),
    .pending_depth     (pending_depth),
    .pending_take      (pending_take),
    .readout_last_read (readout_last_read),
    .section_end_s23   (section_end_s23),
    .readout_owed      (readout_owed),
    .readout_level     (readout_level),
    .section_active    (section_active),
    .running           (running),
    .valid_s0          (valid_s0),
    .data_s0           (data_s0),
    .line_first_s0     (line_first_s0),
    .line_last_s0      (line_last_s0),
    .slice_last_s0     (slice_last_s0),
    .beat_s0           (beat_s0),
    .complete_s0       (complete_s0),
    .q_line_last_s0    (q_line_last_s0),
    .q_slice_last_s0   (q_slice_last_s0),
    .q_line_first_s0   (q_line_first_s0),
    .q_line_final_s0   (q_line_final_s0),
    .q_parity_s0       (q_parity_s0),
    .q_composite_s0    (q_composite_s0),
    .q_first_s0        (q_first_s0),
    .q_end_s0          (q_end_s0),
    .q_position_s0     (q_position_s0)
  );

  // Carry the beats through the stages
  stage_control #(.LANES(LANES)) u_stage_control (
    .clk                      (clk),
    .core_rst_n               (core_rst_n),
    .valid_s0                 (valid_s0),
    .line_first_s0            (line_first_s0),
    .line_last_s0             (line_last_s0),
    .beat_s0                  (beat_s0),
    .complete_s0              (complete_s0),
    .q_line_first_s0          (q_line_first_s0),
    .q_line_final_s0          (q_line_final_s0),
    .q_parity_s0              (q_parity_s0),
    .q_composite_s0           (q_composite_s0),
    .q_first_s0               (q_first_s0),
    .q_end_s0                 (q_end_s0),
    .q_position_s0            (q_position_s0),
    .q_in_range_s1            (new_q_in_range_s1),
    .valid                    (valid),
    .zero_left_s1             (),
    .zero_right_s1            (),
    .pointer_copy             (),
    .zero_lower_copy          (),
    .zero_upper_copy          (),
    .yz_ok_copy               (),
    .slice_request_s8         (),
    .slice_address_s8         (),
    .slice_parity_s8          (),
    .slice_half_s8            (),
    .accum_read_next          (),
    .accum_early_next         (),
    .accum_read_address_next  (),
    .accum_write_next         (),
    .accum_write_address_next (),
    .accum_half_s21           (),
    .accum_half_s22           (),
    .first_s20                (),
    .section_end_s23          (section_end_s23)
  );

  // Generator of the design under proof
  pos_weight_gen #(.LANES(LANES)) u_new (
    .clk              (clk),
    .scan_en          (1'b0),
    .pending_x_offset (pending_x_offset),
    .pending_x_drift  (pending_x_drift),
    .pending_x_slope  (pending_x_slope),
    .pending_y_offset (pending_y_offset),
    .pending_y_drift  (pending_y_drift),
    .pending_y_slope  (pending_y_slope),
    .pending_z_offset (pending_z_offset),
    .pending_z_drift  (pending_z_drift),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_read_data  (),
    .valid_s0         (valid_s0),
    .running          (running),
    .line_first_s0    (line_first_s0),
    .line_last_s0     (line_last_s0),
    .slice_last_s0    (slice_last_s0),
    .complete_s0      (complete_s0),
    .q_line_last_s0   (q_line_last_s0),
    .q_slice_last_s0  (q_slice_last_s0),
    .q_end_s0         (q_end_s0),
    .q_in_range_s1    (new_q_in_range_s1),
    .x_tap_copy       (),
    .x_ok_s2          (),
    .y_tap_copy       (new_y_tap_copy),
    .z_tap_copy       (new_z_tap_copy)
  );

  // Generator of release 1.2
  reference_pos_weight_gen #(.LANES(LANES)) u_reference (
    .clk              (clk),
    .pending_x_offset (pending_x_offset),
    .pending_x_drift  (pending_x_drift),
    .pending_x_slope  (pending_x_slope),
    .pending_y_offset (pending_y_offset),
    .pending_y_drift  (pending_y_drift),
    .pending_y_slope  (pending_y_slope),
    .pending_z_offset (pending_z_offset),
    .pending_z_drift  (pending_z_drift),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_read_data  (),
    .valid_s0         (valid_s0),
    .running          (running),
    .line_first_s0    (line_first_s0),
    .line_last_s0     (line_last_s0),
    .slice_last_s0    (slice_last_s0),
    .complete_s0      (complete_s0),
    .q_line_last_s0   (q_line_last_s0),
    .q_slice_last_s0  (q_slice_last_s0),
    .q_end_s0         (q_end_s0),
    .q_in_range_s1    (reference_q_in_range_s1),
    .x_tap_copy       (),
    .x_ok_s2          (),
    .y_tap_copy       (reference_y_tap_copy),
    .z_tap_copy       (reference_z_tap_copy)
  );

  // Start from a core reset
  // The ingress and stage registers hold no defined state before the first
  // core reset, so the first rising edge is taken in reset.
  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // Write the tables only between sections
  // The register file refuses a table write while section_active is set,
  // and running is part of section_active.
  always_comb begin
    if (table_write) begin
      assume (!running);
    end
  end

  // Start both generators from one state
  // Both releases share these registers and load them alike, so one chip holds
  // one value in each. The copies and the copy enables start free on each side.
  always_comb begin
    if (!started) begin
      for (int i = 0; i < 32; i++) begin
        assume (u_new.y_table[i] == u_reference.y_table[i]);
        assume (u_new.z_table[i] == u_reference.z_table[i]);
      end
      for (int k = 1; k <= 5; k++) begin
        assume (u_new.y_index_s[k] == u_reference.y_index_s[k]);
      end
      for (int k = 1; k <= 12; k++) begin
        assume (u_new.z_index_s[k] == u_reference.z_index_s[k]);
      end
      assume (u_new.y_current == u_reference.y_current);
      assume (u_new.y_base == u_reference.y_base);
      assume (u_new.y_line_step == u_reference.y_line_step);
      assume (u_new.y_drift == u_reference.y_drift);
      assume (u_new.y_slope == u_reference.y_slope);
      assume (u_new.z_current == u_reference.z_current);
      assume (u_new.z_drift == u_reference.z_drift);
      assume (u_new.z_previous_index == u_reference.z_previous_index);
    end
  end

  // Check the copies
  copy_properties #(
    .LANES   (LANES),
    .CHECK_Y (CHECK_Y),
    .CHECK_Z (CHECK_Z),
    .LEMMAS  (LEMMAS)
  ) u_properties (
    .edges            (edges),
    .valid            (valid),
    .valid_s0         (valid_s0),
    .running          (running),
    .new_y_taps       (new_y_tap_copy),
    .reference_y_taps (reference_y_tap_copy),
    .new_z_taps       (new_z_tap_copy),
    .reference_z_taps (reference_z_tap_copy)
  );

endmodule
