module erasure_store (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  input  logic                 clear_start,
  output logic                 clear_busy,

  input  logic                 sweep_read,
  input  logic                 sweep_read_macro,
  input  logic [7:0]           sweep_read_addr,
  input  logic                 sweep_clear,
  input  logic                 sweep_clear_macro,
  input  logic [7:0]           sweep_clear_addr,
  output logic [1:0][31:0]     read_data,

  input  logic [1:0]           arrival_valid,
  input  logic                 arrival_macro,
  input  logic [4:0]           arrival_row,
  input  logic [15:0]          arrival_columns,
  output logic                 arrival_empty,

  input  logic                 correction_valid,
  input  logic                 correction_macro,
  input  logic [7:0]           correction_column,
  input  logic [31:0]          correction_rows,
  output logic                 correction_ready,
  output logic                 correction_empty,

  input  logic                 header_valid,
  input  logic [1:0]           header_slot,
  input  logic [2:0]           header_limit,
  input  logic                 header_bypass,
  input  logic                 row_flag_valid,
  input  logic [1:0]           row_flag_slot,
  input  logic [4:0]           row_flag_row,
  input  logic                 record_valid,
  input  logic [1:0]           record_slot,
  input  logic [8:0]           record_count,
  input  logic [39:0]          record_columns,
  input  logic [15:0]          record_corrected,
  input  logic                 status_valid,
  input  logic [1:0]           status_slot,
  input  logic [5:0]           status_failed_rows,
  input  logic [8:0]           status_failed_columns,

  output logic [3:0][31:0]     slot_row_flags,
  output logic [3:0][2:0]      slot_limit,
  output logic [3:0]           slot_bypass,
  output logic [3:0][8:0]      slot_flag_count,
  output logic [3:0][39:0]     slot_flag_columns,
  output logic [3:0][15:0]     slot_corrected,
  output logic [3:0][5:0]      slot_failed_rows,
  output logic [3:0][8:0]      slot_failed_columns,

  input  logic [1:0]           test_read,
  input  logic [1:0]           test_write_a,
  input  logic [1:0]           test_write_b,
  input  logic [7:0]           test_addr,
  input  logic [31:0]          test_data,
  input  logic [31:0]          test_mask
);

  logic gated_clk;

  // clear after reset and after test access
  logic [7:0] clear_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear_busy) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) clear_busy <= 1'b0;
    end
  end

  // port use by the sweep
  logic [1:0] sweep_a;
  logic [1:0] sweep_b;

  assign sweep_a = sweep_read ? 2'(1 << sweep_read_macro) : 2'b00;
  assign sweep_b = sweep_clear ? 2'(1 << sweep_clear_macro) : 2'b00;

  // correction queue
  localparam int CORRECTION_DEPTH = 4;

  logic [CORRECTION_DEPTH-1:0][7:0]  correction_queue_column;
  logic [CORRECTION_DEPTH-1:0][31:0] correction_queue_rows;
  logic [1:0]                        correction_head;
  logic [1:0]                        correction_tail;
  logic [2:0]                        correction_count;
  logic                              correction_push;
  logic [7:0]                        first_column;
  logic [7:0]                        second_column;
  logic [31:0]                       first_rows;
  logic [31:0]                       second_rows;
  logic                              port_a_free;
  logic                              port_b_free;
  logic                              lane_a;
  logic                              lane_b;
  logic [7:0]                        lane_b_column;
  logic [31:0]                       lane_b_rows;
  logic [1:0]                        correction_pops;

  assign correction_ready = correction_count < 3'(CORRECTION_DEPTH);
  assign correction_empty = correction_count == 3'd0;
  assign correction_push = correction_valid & correction_ready;

  assign first_column = correction_queue_column[correction_head];
  assign second_column = correction_queue_column[2'(correction_head + 2'd1)];
  assign first_rows = correction_queue_rows[correction_head];
  assign second_rows = correction_queue_rows[2'(correction_head + 2'd1)];

  assign port_a_free = ~sweep_a[correction_macro] & ~|test_read & ~|test_write_a;
  assign port_b_free = ~clear_busy & ~sweep_b[correction_macro] & ~|test_write_b;

  // two writes to one word never go out in the same cycle
  always_comb begin
    lane_a = 1'b0;
    lane_b = 1'b0;
    lane_b_column = first_column;
    lane_b_rows = first_rows;
    if (correction_count != 3'd0) begin
      if (port_a_free) begin
        lane_a = 1'b1;
        if (port_b_free && correction_count >= 3'd2 && second_column != first_column) begin
          lane_b = 1'b1;
          lane_b_column = second_column;
          lane_b_rows = second_rows;
        end
      end else if (port_b_free) begin
        lane_b = 1'b1;
      end
    end
    correction_pops = 2'(lane_a) + 2'(lane_b);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_head <= 2'd0;
      correction_tail <= 2'd0;
      correction_count <= 3'd0;
    end else begin
      correction_head <= correction_head + correction_pops;
      correction_tail <= correction_tail + 2'(correction_push);
      correction_count <= correction_count + 3'(correction_push) - 3'(correction_pops);
    end
  end

  // arrival queue
  localparam int ARRIVAL_DEPTH = 8;

  logic [ARRIVAL_DEPTH-1:0]      arrival_queue_macro;
  logic [ARRIVAL_DEPTH-1:0][7:0] arrival_queue_column;
  logic [ARRIVAL_DEPTH-1:0][4:0] arrival_queue_row;
  logic [2:0]                    arrival_head;
  logic [2:0]                    arrival_tail;
  logic [3:0]                    arrival_count;
  logic                          arrival_macro_head;
  logic                          arrival_pop;
  logic [1:0]                    arrival_pushes;
  logic [1:0]                    busy_for_arrival;

  assign arrival_empty = arrival_count == 4'd0;
  assign arrival_macro_head = arrival_queue_macro[arrival_head];
  assign arrival_pushes = 2'(arrival_valid[0]) + 2'(arrival_valid[1]);

  // the arrival queue never writes a macro that a sweep or the correction queue is using
  assign busy_for_arrival = sweep_a | sweep_b
                          | (correction_empty ? 2'b00 : 2'(1 << correction_macro));
  assign arrival_pop = ~arrival_empty & ~clear_busy & ~|test_write_b
                     & ~busy_for_arrival[arrival_macro_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_head <= 3'd0;
      arrival_tail <= 3'd0;
      arrival_count <= 4'd0;
    end else begin
      arrival_head <= arrival_head + 3'(arrival_pop);
      arrival_tail <= arrival_tail + 3'(arrival_pushes);
      arrival_count <= arrival_count + 4'(arrival_pushes) - 4'(arrival_pop);
    end
  end

  // queue entries and the slot register file
  logic register_write;

  assign register_write = header_valid | row_flag_valid | record_valid | status_valid
                        | correction_push | |arrival_valid;

  clock_gate gate (
    .clk        (clk),
    .enable     (register_write),
    .test_enable(scan_mode),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (correction_push) begin
      correction_queue_column[correction_tail] <= correction_column;
      correction_queue_rows[correction_tail] <= correction_rows;
    end

    if (arrival_valid[0]) begin
      arrival_queue_macro[arrival_tail] <= arrival_macro;
      arrival_queue_column[arrival_tail] <= arrival_columns[7:0];
      arrival_queue_row[arrival_tail] <= arrival_row;
    end
    if (arrival_valid[1]) begin
      arrival_queue_macro[3'(arrival_tail + 3'(arrival_valid[0]))] <= arrival_macro;
      arrival_queue_column[3'(arrival_tail + 3'(arrival_valid[0]))] <= arrival_columns[15:8];
      arrival_queue_row[3'(arrival_tail + 3'(arrival_valid[0]))] <= arrival_row;
    end

    for (int slot = 0; slot < 4; slot++) begin
      if (header_valid && header_slot == 2'(slot)) begin
        slot_row_flags[slot] <= 32'd0;
        slot_limit[slot] <= header_limit;
        slot_bypass[slot] <= header_bypass;
        slot_corrected[slot] <= 16'd0;
        slot_flag_count[slot] <= 9'd0;
        slot_failed_rows[slot] <= 6'd0;
        slot_failed_columns[slot] <= 9'd0;
      end else if (row_flag_valid && row_flag_slot == 2'(slot)) begin
        slot_row_flags[slot][row_flag_row] <= 1'b1;
      end
      if (record_valid && record_slot == 2'(slot)) begin
        slot_flag_count[slot] <= record_count;
        slot_flag_columns[slot] <= record_columns;
        slot_corrected[slot] <= record_corrected;
      end
      if (status_valid && status_slot == 2'(slot)) begin
        slot_failed_rows[slot] <= status_failed_rows;
        slot_failed_columns[slot] <= status_failed_columns;
      end
    end
  end

  // macro requests
  for (genvar macro = 0; macro < 2; macro++) begin : requests
    logic        a_read;
    logic        a_write;
    logic [7:0]  a_addr;
    logic        b_write;
    logic [7:0]  b_addr;
    logic [31:0] b_data;
    logic [31:0] b_mask;
    logic        arrival_here;
    logic        lane_a_here;
    logic        lane_b_here;

    assign lane_a_here = lane_a & correction_macro == 1'(macro);
    assign lane_b_here = lane_b & correction_macro == 1'(macro);
    assign arrival_here = arrival_pop & arrival_macro_head == 1'(macro);

    assign a_read = sweep_a[macro];
    assign a_write = lane_a_here;
    assign a_addr = sweep_a[macro] ? sweep_read_addr : first_column;

    always_comb begin
      b_write = 1'b1;
      b_addr = clear_addr;
      b_data = 32'h0000_0000;
      b_mask = 32'hFFFF_FFFF;
      if (clear_busy) begin
        b_addr = clear_addr;
      end else if (sweep_b[macro]) begin
        b_addr = sweep_clear_addr;
      end else if (lane_b_here) begin
        b_addr = lane_b_column;
        b_data = 32'hFFFF_FFFF;
        b_mask = lane_b_rows;
      end else if (arrival_here) begin
        b_addr = arrival_queue_column[arrival_head];
        b_data = 32'hFFFF_FFFF;
        b_mask = 32'(1) << arrival_queue_row[arrival_head];
      end else begin
        b_write = 1'b0;
      end
    end
  end

  sram_2p_256x32 ef0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_read      (requests[0].a_read),
    .a_write     (requests[0].a_write),
    .a_addr      (requests[0].a_addr),
    .a_data      (32'hFFFF_FFFF),
    .a_mask      (first_rows),
    .b_write     (requests[0].b_write),
    .b_addr      (requests[0].b_addr),
    .b_data      (requests[0].b_data),
    .b_mask      (requests[0].b_mask),
    .test_read   (test_read[0]),
    .test_write_a(test_write_a[0]),
    .test_write_b(test_write_b[0]),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .test_mask   (test_mask),
    .read_data   (read_data[0])
  );

  sram_2p_256x32 ef1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_read      (requests[1].a_read),
    .a_write     (requests[1].a_write),
    .a_addr      (requests[1].a_addr),
    .a_data      (32'hFFFF_FFFF),
    .a_mask      (first_rows),
    .b_write     (requests[1].b_write),
    .b_addr      (requests[1].b_addr),
    .b_data      (requests[1].b_data),
    .b_mask      (requests[1].b_mask),
    .test_read   (test_read[1]),
    .test_write_a(test_write_a[1]),
    .test_write_b(test_write_b[1]),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .test_mask   (test_mask),
    .read_data   (read_data[1])
  );

endmodule
