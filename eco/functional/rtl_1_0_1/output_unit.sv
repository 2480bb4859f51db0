module output_unit
  import delavan_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_out,
  input  logic                rst_out_n,
  input  logic                scan_mode,

  input  logic [3:0]          slot_decoded,
  input  logic [3:0]          slot_bypass,
  input  logic [3:0][15:0]    slot_corrected,
  input  logic [3:0][5:0]     slot_failed_rows,
  input  logic [3:0][8:0]     slot_failed_columns,

  output logic                slice_read,
  output logic [1:0]          slice_slot,
  output logic [4:0]          slice_row,
  output logic [2:0]          slice_part,
  input  logic                slice_grant,
  input  logic                slice_valid,
  input  logic [31:0]         slice_data,

  output logic                slot_release,
  output logic [1:0]          released_slot,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [31:0]         out_data,
  output logic                out_first,
  output logic                out_last
);

  localparam int FIFO_DEPTH = 8;
  localparam logic [7:0] LAST_READ = 8'(INFO_ROWS * 8 - 1);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--)
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    return result;
  endfunction

  // core side of the link
  logic       out_alive;
  logic       out_acknowledge_core;
  logic       core_request;
  logic [1:0] link;
  logic       link_run;
  logic       flush;

  localparam logic [1:0] LINK_IDLE = 2'd0;
  localparam logic [1:0] LINK_REQUEST = 2'd1;
  localparam logic [1:0] LINK_RUN = 2'd2;

  logic out_acknowledge;

  sync_2ff out_reset_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (rst_out_n),
    .q    (out_alive)
  );

  sync_2ff acknowledge_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (out_acknowledge),
    .q    (out_acknowledge_core)
  );

  assign link_run = link == LINK_RUN;
  assign flush = link_run & ~(out_alive & out_acknowledge_core);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      link <= LINK_IDLE;
      core_request <= 1'b0;
    end else begin
      case (link)
        LINK_IDLE:
          if (out_alive && !out_acknowledge_core) begin
            link <= LINK_REQUEST;
            core_request <= 1'b1;
          end
        LINK_REQUEST:
          if (!out_alive) begin
            link <= LINK_IDLE;
            core_request <= 1'b0;
          end else if (out_acknowledge_core) begin
            link <= LINK_RUN;
          end
        default:
          if (flush) begin
            link <= LINK_IDLE;
            core_request <= 1'b0;
          end
      endcase
    end
  end

  // write pointer and the read pointer seen by the core
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic [3:0] read_pointer_core;
  logic [3:0] fill;
  logic       fifo_write;
  logic [33:0] fifo_entry;

  logic [3:0] read_gray;

  sync_2ff #(.WIDTH(4)) read_pointer_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  // one more stage, so the link drops before a reset pointer is seen
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) read_pointer_core <= 4'd0;
    else read_pointer_core <= from_gray(read_gray_synced);
  end
  assign fill = write_pointer - read_pointer_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (flush) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (fifo_write) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= to_gray(write_pointer + 4'd1);
    end
  end

  // frame reads
  localparam logic [1:0] READ_IDLE = 2'd0;
  localparam logic [1:0] READ_ROWS = 2'd1;
  localparam logic [1:0] READ_STATUS = 2'd2;
  localparam logic [1:0] READ_DRAIN = 2'd3;

  logic [1:0]  state;
  logic [1:0]  slot;
  logic [7:0]  issued;
  logic [7:0]  issued_after;
  logic [7:0]  returned;
  logic [2:0]  in_flight;
  logic        granted;
  logic        start;
  logic        data_write;
  logic        status_write;
  logic [31:0] status_word;
  logic [4:0]  committed;
  logic [4:0]  committed_after;
  logic        room;

  // the request is a register, so its check counts this cycle's grant as already taken
  assign committed = 5'(fill) + 5'(in_flight);
  assign granted = slice_read & slice_grant;
  assign issued_after = issued + 8'(granted);
  assign committed_after = committed + 5'(granted);
  assign start = state == READ_IDLE & link_run & ~flush & slot_decoded[slot];
  assign data_write = state == READ_ROWS & ~flush & slice_valid;
  assign status_write = state == READ_STATUS & ~flush & room;
  assign fifo_write = data_write | status_write;

  // the memory may take an entry in a flush cycle, since the pointers restart anyway
  logic memory_write;

  assign memory_write = (state == READ_ROWS & slice_valid) | (state == READ_STATUS & room);

  assign slice_slot = slot;
  assign slice_row = issued[7:3];
  assign slice_part = issued[2:0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= READ_IDLE;
      slot <= 2'd0;
      issued <= 8'd0;
      returned <= 8'd0;
      in_flight <= 3'd0;
      slot_release <= 1'b0;
      released_slot <= 2'd0;
      slice_read <= 1'b0;
      room <= 1'b0;
    end else begin
      // no beat is written while the status word waits, so a room flag a cycle old is safe
      room <= committed < 5'(FIFO_DEPTH);
      slot_release <= 1'b0;
      in_flight <= in_flight + 3'(granted) - 3'(slice_valid);
      issued <= issued_after;
      if (data_write) returned <= returned + 8'd1;
      slice_read <= state == READ_ROWS & ~flush & issued_after <= LAST_READ
                  & committed_after < 5'(FIFO_DEPTH);

      case (state)
        READ_IDLE:
          if (start) begin
            state <= READ_ROWS;
            issued <= 8'd0;
            returned <= 8'd0;
          end
        READ_ROWS:
          if (flush) begin
            state <= READ_DRAIN;
            slot_release <= 1'b1;
            released_slot <= slot;
            slot <= slot + 2'd1;
          end else if (data_write && returned == LAST_READ) begin
            state <= READ_STATUS;
            slot_release <= 1'b1;
            released_slot <= slot;
          end
        READ_STATUS:
          if (flush || status_write) begin
            state <= READ_IDLE;
            slot <= slot + 2'd1;
          end
        default:
          if (in_flight == 3'd0) state <= READ_IDLE;
      endcase
    end
  end

  // beat packing
  always_comb begin
    if (state == READ_STATUS) begin
      fifo_entry = {2'b01, status_word};
    end else begin
      fifo_entry[33] = returned == 8'd0;
      fifo_entry[32] = 1'b0;
      fifo_entry[31:0] = (returned[2:0] == 3'd7) ? slice_data & 32'h0000_7FFF : slice_data;
    end
  end

  logic                       gated_clk;
  logic [FIFO_DEPTH-1:0][33:0] fifo_memory;

  clock_gate gate (
    .clk        (clk_core),
    .enable     (memory_write),
    .test_enable(scan_mode),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (memory_write) fifo_memory[write_pointer[2:0]] <= fifo_entry;
  end

  // the status word follows the slot entry until the frame starts
  always_ff @(posedge clk_core) begin
    if (state == READ_IDLE) begin
      status_word <= slot_bypass[slot] ? 32'h8000_0000
                   : {1'b0, slot_failed_rows[slot], slot_failed_columns[slot], slot_corrected[slot]};
    end
  end

  // output side of the link
  logic       core_alive;
  logic       core_request_out;
  logic       link_ok;
  logic [3:0] write_gray_synced;
  logic [3:0] write_gray_out;
  logic [3:0] read_pointer;
  logic       available;
  logic       take;

  sync_2ff core_reset_sync (
    .clk  (clk_out),
    .rst_n(rst_out_n),
    .d    (rst_core_n),
    .q    (core_alive)
  );

  sync_2ff request_sync (
    .clk  (clk_out),
    .rst_n(rst_out_n),
    .d    (core_request),
    .q    (core_request_out)
  );

  sync_2ff #(.WIDTH(4)) write_pointer_sync (
    .clk  (clk_out),
    .rst_n(rst_out_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  // one more stage, so the link drops before a reset pointer is seen
  always_ff @(posedge clk_out or negedge rst_out_n) begin
    if (!rst_out_n) write_gray_out <= 4'd0;
    else write_gray_out <= write_gray_synced;
  end

  assign link_ok = core_alive & core_request_out;
  assign take = ~out_valid | out_ready;

  // every choice is computed from registers, so out_ready only selects
  logic [3:0] write_pointer_out;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray_next;
  logic       available_after_load;
  logic       available_after_hold;
  logic       load;

  assign write_pointer_out = from_gray(write_gray_out);
  assign available_after_load = out_acknowledge & read_pointer_next != write_pointer_out;
  assign available_after_hold = out_acknowledge & read_pointer != write_pointer_out;
  assign load = take & available;

  always_ff @(posedge clk_out or negedge rst_out_n) begin
    if (!rst_out_n) begin
      out_acknowledge <= 1'b0;
      read_pointer <= 4'd0;
      read_pointer_next <= 4'd1;
      read_gray <= 4'd0;
      read_gray_next <= to_gray(4'd1);
      available <= 1'b0;
      out_valid <= 1'b0;
    end else if (!link_ok) begin
      out_acknowledge <= 1'b0;
      read_pointer <= 4'd0;
      read_pointer_next <= 4'd1;
      read_gray <= 4'd0;
      read_gray_next <= to_gray(4'd1);
      available <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_acknowledge <= 1'b1;
      if (take) out_valid <= available;
      available <= load ? available_after_load : available_after_hold;
      if (load) begin
        read_pointer <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 4'd1;
        read_gray <= read_gray_next;
        read_gray_next <= to_gray(read_pointer_next + 4'd1);
      end
    end
  end

  // markers are cleared while nothing is offered, so they are never unknown after reset
  always_ff @(posedge clk_out or negedge rst_out_n) begin
    if (!rst_out_n) {out_first, out_last} <= 2'b00;
    else if (take) {out_first, out_last} <= available ? fifo_memory[read_pointer[2:0]][33:32] : 2'b00;
  end

  // the slot at the read pointer of an empty FIFO may be written by the core at any time, so the
  // beat register loads only a slot that the synchronized write pointer shows to be written
  always_ff @(posedge clk_out) begin
    if (take && available) out_data <= fifo_memory[read_pointer[2:0]][31:0];
  end

endmodule
