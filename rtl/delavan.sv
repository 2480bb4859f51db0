module delavan
  import delavan_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_out,
  input  logic        rst_core_n,
  input  logic        rst_out_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_first,
  input  logic        in_lost,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_en,
  output logic        bist_ready,
  input  logic [3:0]  bist_sel,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_we,
  input  logic        bist_re,
  output logic [31:0] bist_rdata
);

  // scan chains are stitched in the flow, so scan_in and scan_en stay unread here
  assign scan_out = 8'h00;

  // resets
  logic core_reset_n;
  logic out_reset_n;

  reset_sync core_reset (
    .clk       (clk_core),
    .reset_in_n(rst_core_n),
    .scan_mode (scan_mode),
    .reset_n   (core_reset_n)
  );

  reset_sync out_reset (
    .clk       (clk_out),
    .reset_in_n(rst_out_n),
    .scan_mode (scan_mode),
    .reset_n   (out_reset_n)
  );

  // input port registers
  logic        beat_present;
  logic        beat_taken;
  logic        beat_first;
  logic        beat_lost;
  logic [31:0] beat_data;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      beat_present <= 1'b0;
      beat_taken <= 1'b0;
    end else begin
      beat_present <= in_valid;
      beat_taken <= in_ready;
    end
  end

  // a beat loads only when taken, so in_valid passes one gate to the beat registers' clock gate
  always_ff @(posedge clk_core)
    if (in_valid && in_ready) begin
      beat_first <= in_first;
      beat_lost <= in_lost;
      beat_data <= in_data;
    end

  // test access port registers
  logic        test_enable;
  logic        test_granted;
  logic [3:0]  test_select;
  logic [7:0]  test_addr;
  logic [31:0] test_data;
  logic        test_we;
  logic        test_re;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      test_enable <= 1'b0;
      test_granted <= 1'b0;
      test_we <= 1'b0;
      test_re <= 1'b0;
    end else begin
      test_enable <= bist_en;
      test_granted <= bist_ready;
      test_we <= bist_we;
      test_re <= bist_re;
    end
  end

  always_ff @(posedge clk_core)
    if (bist_ready) begin
      test_select <= bist_sel;
      test_addr <= bist_addr;
      test_data <= bist_wdata;
    end

  // test requests
  logic        test_write;
  logic        test_read;
  logic [31:0] test_mask;
  logic [7:0]  bank_test_read;
  logic [7:0]  bank_test_write;
  logic [1:0]  flag_test_read;
  logic [1:0]  flag_test_write_a;
  logic [1:0]  flag_test_write_b;

  assign test_write = test_granted & test_we;
  assign test_read = test_granted & test_re & ~test_we;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_test_read[bank] = test_read & test_select == 4'(bank);
      bank_test_write[bank] = test_write & test_select == 4'(bank);
    end
    for (int macro = 0; macro < 2; macro++) begin
      flag_test_read[macro] = test_read & (test_select == 4'(8 + macro) | test_select == 4'(11 + macro));
      flag_test_write_b[macro] = test_write & test_select == 4'(8 + macro);
      flag_test_write_a[macro] = test_write & test_select == 4'(11 + macro);
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) test_mask <= 32'hFFFF_FFFF;
    else if (test_write && test_select == 4'd10) test_mask <= test_data;
  end

  // test read return, four edges after the sampling edge
  logic [3:1]      return_pending;
  logic [3:1][3:0] return_select;
  logic [7:0][15:0] bank_data;
  logic [1:0][31:0] flag_data;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) return_pending <= '0;
    else return_pending <= {return_pending[2:1], test_read};
  end

  always_ff @(posedge clk_core)
    if (test_granted || |return_pending) return_select <= {return_select[2:1], test_select};

  // a mask read returns the mask of its own cycle, since a write can follow it on the next edge
  logic [3:1][31:0] return_mask;

  always_ff @(posedge clk_core) begin
    if (test_read && test_select == 4'd10) return_mask[1] <= test_mask;
    if (return_pending[1]) return_mask[2] <= return_mask[1];
    if (return_pending[2]) return_mask[3] <= return_mask[2];
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bist_rdata <= 32'h0000_0000;
    end else if (return_pending[3]) begin
      case (return_select[3])
        4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7:
          bist_rdata <= {16'h0000, bank_data[return_select[3][2:0]]};
        4'd8, 4'd11: bist_rdata <= flag_data[0];
        4'd9, 4'd12: bist_rdata <= flag_data[1];
        4'd10: bist_rdata <= return_mask[3];
        default: bist_rdata <= 32'h0000_0000;
      endcase
    end
  end

  // test access grant
  logic [3:0] slot_busy;
  logic       header_valid;
  logic       clear_busy;
  logic       input_idle;
  logic       arrival_empty;
  logic       correction_empty;
  logic       clear_start;
  logic       hold;

  // a header accepted up to the edge at which in_ready falls reaches slot_busy three cycles
  // after test_enable rises, so the grant waits for test_enable to be steady that long
  logic [2:0] test_settle;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) test_settle <= 3'b000;
    else test_settle <= {test_settle[1:0], test_enable};
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) bist_ready <= 1'b0;
    else bist_ready <= test_enable & &test_settle & ~(beat_present & beat_taken) & ~header_valid
                     & ~|slot_busy & ~clear_busy & input_idle & arrival_empty & correction_empty;
  end

  // a request sampled on the last granted edge runs one cycle after bist_ready falls, so the clear waits for it
  assign clear_start = test_granted & ~bist_ready;
  assign hold = test_enable | bist_ready | test_granted | clear_busy;

  // units
  logic [1:0]  header_slot;
  logic [2:0]  header_limit;
  logic        header_bypass;
  logic        input_write;
  logic        input_grant;
  logic [1:0]  input_slot;
  logic [4:0]  input_row;
  logic [2:0]  input_part;
  logic [31:0] input_nibbles;
  logic        frame_written;
  logic [1:0]  written_slot;
  logic        row_flag_valid;
  logic [1:0]  row_flag_slot;
  logic [4:0]  row_flag_row;
  logic [1:0]  arrival_valid;
  logic        arrival_macro;
  logic [4:0]  arrival_row;
  logic [15:0] arrival_columns;
  logic        rows_decoded;
  logic [1:0]  decoded_slot;
  logic [1:0]  macro_clean;
  logic [3:0]  slot_decoded;

  input_unit input_unit (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .beat_valid        (beat_present & beat_taken),
    .beat_first        (beat_first),
    .beat_lost         (beat_lost),
    .beat_data         (beat_data),
    .in_ready          (in_ready),
    .hold              (hold),
    .slot_busy         (slot_busy),
    .macro_clean       (macro_clean),
    .header_valid      (header_valid),
    .header_slot       (header_slot),
    .header_limit      (header_limit),
    .header_bypass     (header_bypass),
    .write_valid       (input_write),
    .write_grant       (input_grant),
    .write_slot        (input_slot),
    .write_row         (input_row),
    .write_part        (input_part),
    .write_nibbles     (input_nibbles),
    .frame_written     (frame_written),
    .written_slot      (written_slot),
    .row_flag_valid    (row_flag_valid),
    .row_flag_slot     (row_flag_slot),
    .row_flag_row      (row_flag_row),
    .correction_valid  (arrival_valid),
    .correction_macro  (arrival_macro),
    .correction_row    (arrival_row),
    .correction_columns(arrival_columns),
    .rows_decoded      (rows_decoded),
    .decoded_slot      (decoded_slot),
    .idle              (input_idle)
  );

  logic             sweep_read;
  logic [1:0]       sweep_slot;
  logic [5:0]       sweep_tile;
  logic             sweep_valid;
  logic [3:0][31:0] sweep_columns;
  logic             slice_read;
  logic [1:0]       slice_slot;
  logic [4:0]       slice_row;
  logic [2:0]       slice_part;
  logic             slice_grant;
  logic             slice_valid;
  logic [31:0]      slice_data;
  logic             writeback;
  logic [1:0]       writeback_slot;
  logic [5:0]       writeback_tile;
  logic [3:0][31:0] writeback_columns;

  frame_store frame_store (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_mode        (scan_mode),
    .sweep_read       (sweep_read),
    .sweep_slot       (sweep_slot),
    .sweep_tile       (sweep_tile),
    .sweep_valid      (sweep_valid),
    .sweep_columns    (sweep_columns),
    .slice_read       (slice_read),
    .slice_slot       (slice_slot),
    .slice_row        (slice_row),
    .slice_part       (slice_part),
    .slice_grant      (slice_grant),
    .slice_valid      (slice_valid),
    .slice_data       (slice_data),
    .writeback        (writeback),
    .writeback_slot   (writeback_slot),
    .writeback_tile   (writeback_tile),
    .writeback_columns(writeback_columns),
    .input_write      (input_write),
    .input_slot       (input_slot),
    .input_row        (input_row),
    .input_part       (input_part),
    .input_nibbles    (input_nibbles),
    .input_grant      (input_grant),
    .test_read        (bank_test_read),
    .test_write       (bank_test_write),
    .test_addr        (test_addr),
    .test_data        (test_data[15:0]),
    .test_mask        (test_mask[15:0]),
    .bank_data        (bank_data)
  );

  logic             flag_read;
  logic             flag_read_macro;
  logic [7:0]       flag_read_addr;
  logic             flag_clear;
  logic             flag_clear_macro;
  logic [7:0]       flag_clear_addr;
  logic             correction_valid;
  logic             correction_ready;
  logic             correction_macro;
  logic [7:0]       correction_column;
  logic [31:0]      correction_rows;
  logic             record_valid;
  logic [1:0]       record_slot;
  logic [8:0]       record_count;
  logic [39:0]      record_columns;
  logic [15:0]      record_corrected;
  logic             status_valid;
  logic [1:0]       status_slot;
  logic [5:0]       status_failed_rows;
  logic [8:0]       status_failed_columns;
  logic [3:0][31:0] slot_row_flags;
  logic [3:0][2:0]  slot_limit;
  logic [3:0]       slot_bypass;
  logic [3:0][8:0]  slot_flag_count;
  logic [3:0][39:0] slot_flag_columns;
  logic [3:0][15:0] slot_corrected;
  logic [3:0][5:0]  slot_failed_rows;
  logic [3:0][8:0]  slot_failed_columns;

  erasure_store erasure_store (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .scan_mode            (scan_mode),
    .clear_start          (clear_start),
    .clear_busy           (clear_busy),
    .sweep_read           (flag_read),
    .sweep_read_macro     (flag_read_macro),
    .sweep_read_addr      (flag_read_addr),
    .sweep_clear          (flag_clear),
    .sweep_clear_macro    (flag_clear_macro),
    .sweep_clear_addr     (flag_clear_addr),
    .read_data            (flag_data),
    .arrival_valid        (arrival_valid),
    .arrival_macro        (arrival_macro),
    .arrival_row          (arrival_row),
    .arrival_columns      (arrival_columns),
    .arrival_empty        (arrival_empty),
    .correction_valid     (correction_valid),
    .correction_macro     (correction_macro),
    .correction_column    (correction_column),
    .correction_rows      (correction_rows),
    .correction_ready     (correction_ready),
    .correction_empty     (correction_empty),
    .header_valid         (header_valid),
    .header_slot          (header_slot),
    .header_limit         (header_limit),
    .header_bypass        (header_bypass),
    .row_flag_valid       (row_flag_valid),
    .row_flag_slot        (row_flag_slot),
    .row_flag_row         (row_flag_row),
    .record_valid         (record_valid),
    .record_slot          (record_slot),
    .record_count         (record_count),
    .record_columns       (record_columns),
    .record_corrected     (record_corrected),
    .status_valid         (status_valid),
    .status_slot          (status_slot),
    .status_failed_rows   (status_failed_rows),
    .status_failed_columns(status_failed_columns),
    .slot_row_flags       (slot_row_flags),
    .slot_limit           (slot_limit),
    .slot_bypass          (slot_bypass),
    .slot_flag_count      (slot_flag_count),
    .slot_flag_columns    (slot_flag_columns),
    .slot_corrected       (slot_corrected),
    .slot_failed_rows     (slot_failed_rows),
    .slot_failed_columns  (slot_failed_columns),
    .test_read            (flag_test_read),
    .test_write_a         (flag_test_write_a),
    .test_write_b         (flag_test_write_b),
    .test_addr            (test_addr),
    .test_data            (test_data),
    .test_mask            (test_mask)
  );

  logic        locator_load;
  logic [31:0] locator_rows;
  logic        locator_ready;
  logic        column_valid;
  logic        column_first;
  logic [31:0] column_raw;
  logic [31:0] column_pending;
  logic        result_valid;
  logic [31:0] result_data;
  logic        result_failed;
  logic [5:0]  result_changed;
  logic        solver_sweep_start;
  logic        solver_column_valid;
  logic [7:0]  solver_column_index;
  logic [31:0] solver_column_data;
  logic [31:0] rows_nonzero;
  logic        solve_start;
  logic [2:0]  solve_erasure_count;
  logic [39:0] solve_erasure_columns;
  logic        solve_done;
  logic [31:0] solve_row_flags;
  logic        slot_release;
  logic [1:0]  released_slot;

  frame_control frame_control (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .header_valid         (header_valid),
    .header_slot          (header_slot),
    .header_bypass        (header_bypass),
    .frame_written        (frame_written),
    .written_slot         (written_slot),
    .rows_decoded         (rows_decoded),
    .decoded_slot         (decoded_slot),
    .arrival_empty        (arrival_empty),
    .clear_busy           (clear_busy),
    .slot_release         (slot_release),
    .released_slot        (released_slot),
    .slot_busy            (slot_busy),
    .slot_decoded         (slot_decoded),
    .macro_clean          (macro_clean),
    .slot_row_flags       (slot_row_flags),
    .slot_limit           (slot_limit),
    .slot_bypass          (slot_bypass),
    .slot_flag_count      (slot_flag_count),
    .slot_flag_columns    (slot_flag_columns),
    .record_valid         (record_valid),
    .record_slot          (record_slot),
    .record_count         (record_count),
    .record_columns       (record_columns),
    .record_corrected     (record_corrected),
    .status_valid         (status_valid),
    .status_slot          (status_slot),
    .status_failed_rows   (status_failed_rows),
    .status_failed_columns(status_failed_columns),
    .sweep_read           (sweep_read),
    .sweep_slot           (sweep_slot),
    .sweep_tile           (sweep_tile),
    .sweep_valid          (sweep_valid),
    .sweep_columns        (sweep_columns),
    .writeback            (writeback),
    .writeback_slot       (writeback_slot),
    .writeback_tile       (writeback_tile),
    .writeback_columns    (writeback_columns),
    .flag_read            (flag_read),
    .flag_read_macro      (flag_read_macro),
    .flag_read_addr       (flag_read_addr),
    .flag_clear           (flag_clear),
    .flag_clear_macro     (flag_clear_macro),
    .flag_clear_addr      (flag_clear_addr),
    .flag_data            (flag_data),
    .locator_load         (locator_load),
    .locator_rows         (locator_rows),
    .locator_ready        (locator_ready),
    .column_valid         (column_valid),
    .column_first         (column_first),
    .column_raw           (column_raw),
    .column_pending       (column_pending),
    .result_valid         (result_valid),
    .result_data          (result_data),
    .result_failed        (result_failed),
    .result_changed       (result_changed),
    .solver_sweep_start   (solver_sweep_start),
    .solver_column_valid  (solver_column_valid),
    .solver_column_index  (solver_column_index),
    .solver_column_data   (solver_column_data),
    .rows_nonzero         (rows_nonzero),
    .solve_start          (solve_start),
    .solve_erasure_count  (solve_erasure_count),
    .solve_erasure_columns(solve_erasure_columns),
    .solve_done           (solve_done),
    .solve_row_flags      (solve_row_flags),
    .correction_valid     (correction_valid),
    .correction_empty     (correction_empty),
    .correction_macro     (correction_macro)
  );

  column_decoder column_decoder (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .locator_load  (locator_load),
    .locator_rows  (locator_rows),
    .locator_ready (locator_ready),
    .column_valid  (column_valid),
    .column_first  (column_first),
    .column_raw    (column_raw),
    .column_pending(column_pending),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_failed (result_failed),
    .result_changed(result_changed)
  );

  row_solver row_solver (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .sweep_start      (solver_sweep_start),
    .column_valid     (solver_column_valid),
    .column_index     (solver_column_index),
    .column_data      (solver_column_data),
    .rows_nonzero     (rows_nonzero),
    .solve_start      (solve_start),
    .erasure_count    (solve_erasure_count),
    .erasure_columns  (solve_erasure_columns),
    .correction_valid (correction_valid),
    .correction_ready (correction_ready),
    .correction_column(correction_column),
    .correction_rows  (correction_rows),
    .solve_done       (solve_done),
    .row_flags        (solve_row_flags)
  );

  // out_ready drives the load enable of the output registers
  output_unit output_unit (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .clk_out            (clk_out),
    .rst_out_n          (out_reset_n),
    .slot_decoded       (slot_decoded),
    .slot_bypass        (slot_bypass),
    .slot_corrected     (slot_corrected),
    .slot_failed_rows   (slot_failed_rows),
    .slot_failed_columns(slot_failed_columns),
    .slice_read         (slice_read),
    .slice_slot         (slice_slot),
    .slice_row          (slice_row),
    .slice_part         (slice_part),
    .slice_grant        (slice_grant),
    .slice_valid        (slice_valid),
    .slice_data         (slice_data),
    .slot_release       (slot_release),
    .released_slot      (released_slot),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_first          (out_first),
    .out_last           (out_last)
  );

endmodule
