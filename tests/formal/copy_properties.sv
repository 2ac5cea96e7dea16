// Tap copy properties

module copy_properties #(
  parameter int LANES = 4,
  parameter bit CHECK_Y = 1'b1,
  parameter bit CHECK_Z = 1'b1,
  parameter bit LEMMAS = 1'b1
) (
  input  logic [1:0]  edges,
  input  logic [23:0] valid,
  input  logic        valid_s0,
  input  logic        running,
  input  logic [LANES-1:0][1:0][44:0] new_y_taps,
  input  logic [LANES-1:0][1:0][44:0] reference_y_taps,
  input  logic [LANES-1:0][1:0][44:0] new_z_taps,
  input  logic [LANES-1:0][1:0][44:0] reference_z_taps
);

  // The lemmas name u_new, u_reference and u_vox_ingress, which are found
  // upward in the miter.

  // Compare the copies that a beat reads
  // The lanes multiply by the y taps in stage 6 and by the z taps in stage 13.
  if (CHECK_Y) begin : g_y_read
    always_comb begin
      if (edges != 2'd0 && valid[6]) begin
        y_taps_read: assert (new_y_taps == reference_y_taps);
      end
    end
  end

  if (CHECK_Z) begin : g_z_read
    always_comb begin
      if (edges != 2'd0 && valid[13]) begin
        z_taps_read: assert (new_z_taps == reference_z_taps);
      end
    end
  end

  // Hold the reset state through the second edge
  if (LEMMAS) begin : g_reset
    always_comb begin
      if (edges == 2'd1) begin
        reset_held: assert (!running && !valid_s0 && !u_vox_ingress.ready && valid[23:1] == '0);
      end
      if (edges == 2'd2) begin
        reset_left: assert (!valid_s0 && valid[23:1] == '0);
      end
    end
  end

  // Lemmas of the y copies
  if (LEMMAS && CHECK_Y) begin : g_y_lemmas
    logic [26:0] entry;

    assign entry = u_reference.y_table[u_reference.y_index_s[5]];

    // Keep the shared registers equal
    for (genvar i = 0; i < 32; i++) begin : g_entry
      always_comb begin
        if (edges != 2'd0) begin
          y_table_equal: assert (u_new.y_table[i] == u_reference.y_table[i]);
        end
      end
    end

    for (genvar k = 1; k <= 5; k++) begin : g_stage
      always_comb begin
        if (edges != 2'd0) begin
          y_index_equal: assert (u_new.y_index_s[k] == u_reference.y_index_s[k]);
        end
      end
    end

    always_comb begin
      if (edges != 2'd0) begin
        y_current_equal: assert (u_new.y_current == u_reference.y_current);
        y_base_equal: assert (u_new.y_base == u_reference.y_base);
        y_line_step_equal: assert (u_new.y_line_step == u_reference.y_line_step);
        y_drift_equal: assert (u_new.y_drift == u_reference.y_drift);
        y_slope_equal: assert (u_new.y_slope == u_reference.y_slope);
      end
    end

    // Open the gate in the cycle after the reset
    always_comb begin
      if (edges == 2'd2) begin
        y_enable_open: assert (u_new.y_copy_enable);
      end
    end

    // Match a closed gate to a reference copy that the next edge keeps
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      for (genvar c = 0; c < 2; c++) begin : g_channel
        always_comb begin
          if (edges != 2'd0 && !u_new.y_copy_enable) begin
            y_copy_steady: assert (reference_y_taps[j][c] == u_reference.recode_entry(entry));
          end
        end
      end
    end

    // Keep the copies equal from the third edge on
    always_comb begin
      if (edges == 2'd3) begin
        y_copies_equal: assert (new_y_taps == reference_y_taps);
      end
    end
  end

  // Lemmas of the z copies
  if (LEMMAS && CHECK_Z) begin : g_z_lemmas
    logic [26:0] entry;

    assign entry = u_reference.z_table[u_reference.z_index_s[12]];

    // Keep the shared registers equal
    for (genvar i = 0; i < 32; i++) begin : g_entry
      always_comb begin
        if (edges != 2'd0) begin
          z_table_equal: assert (u_new.z_table[i] == u_reference.z_table[i]);
        end
      end
    end

    for (genvar k = 1; k <= 12; k++) begin : g_stage
      always_comb begin
        if (edges != 2'd0) begin
          z_index_equal: assert (u_new.z_index_s[k] == u_reference.z_index_s[k]);
        end
      end
    end

    always_comb begin
      if (edges != 2'd0) begin
        z_current_equal: assert (u_new.z_current == u_reference.z_current);
        z_drift_equal: assert (u_new.z_drift == u_reference.z_drift);
        z_previous_equal: assert (u_new.z_previous_index == u_reference.z_previous_index);
      end
    end

    // Open the gate in the cycle after the reset
    always_comb begin
      if (edges == 2'd2) begin
        z_enable_open: assert (u_new.z_copy_enable);
      end
    end

    // Match a closed gate to a reference copy that the next edge keeps
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      for (genvar c = 0; c < 2; c++) begin : g_channel
        always_comb begin
          if (edges != 2'd0 && !u_new.z_copy_enable) begin
            z_copy_steady: assert (reference_z_taps[j][c] == u_reference.recode_entry(entry));
          end
        end
      end
    end

    // Keep the copies equal from the third edge on
    always_comb begin
      if (edges == 2'd3) begin
        z_copies_equal: assert (new_z_taps == reference_z_taps);
      end
    end
  end

endmodule
