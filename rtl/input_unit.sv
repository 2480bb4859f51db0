module input_unit
  import delavan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_lost,
  input  logic [31:0] beat_data,
  output logic        in_ready,

  input  logic        hold,
  input  logic [3:0]  slot_busy,
  input  logic [1:0]  macro_clean,

  output logic        header_valid,
  output logic [1:0]  header_slot,
  output logic [2:0]  header_limit,
  output logic        header_bypass,

  output logic        write_valid,
  input  logic        write_grant,
  output logic [1:0]  write_slot,
  output logic [4:0]  write_row,
  output logic [2:0]  write_part,
  output logic [31:0] write_nibbles,

  output logic        frame_written,
  output logic [1:0]  written_slot,

  output logic        row_flag_valid,
  output logic [1:0]  row_flag_slot,
  output logic [4:0]  row_flag_row,

  output logic [1:0]  correction_valid,
  output logic        correction_macro,
  output logic [4:0]  correction_row,
  output logic [15:0] correction_columns,

  output logic        rows_decoded,
  output logic [1:0]  decoded_slot,

  output logic        idle
);

  import gf_pkg::*;

  // column 32 k + i of beat k weighs alpha^(p (30 - i)), and a row steps by alpha^(32 p)
  function automatic logic [31:0][7:0] beat_weights(input int power);
    logic [31:0][7:0] weights;
    for (int column = 0; column < 32; column++)
      weights[column] = GF8_POWER[(power * (30 - column) + 255 * power) % 255];
    return weights;
  endfunction

  localparam logic [31:0][7:0] WEIGHT_S1 = beat_weights(1);
  localparam logic [31:0][7:0] WEIGHT_S3 = beat_weights(3);
  localparam logic [7:0] STEP_S1 = GF8_POWER[32];
  localparam logic [7:0] STEP_S3 = GF8_POWER[96];

  // packet parsing
  logic       in_frame;
  logic [7:0] beat_count;
  logic [1:0] frame_slot;
  logic       frame_bypass;
  logic [1:0] next_slot;
  logic [2:0] limit;
  logic       bypass;
  logic       header;
  logic       configuration;
  logic       data_beat;

  assign data_beat = beat_valid & in_frame;
  assign header = beat_valid & ~in_frame & beat_first & beat_data[31:24] == TAG_FRAME;
  assign configuration = beat_valid & ~in_frame & beat_first & beat_data[31:24] == TAG_CONFIG;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      beat_count <= 8'd0;
      frame_slot <= 2'd0;
      frame_bypass <= 1'b0;
      next_slot <= 2'd0;
      limit <= 3'd2;
      bypass <= 1'b0;
    end else begin
      if (header) begin
        in_frame <= 1'b1;
        beat_count <= 8'd0;
        frame_slot <= next_slot;
        frame_bypass <= bypass;
        next_slot <= next_slot + 2'd1;
      end else if (data_beat) begin
        beat_count <= beat_count + 8'd1;
        if (beat_count == 8'd255) in_frame <= 1'b0;
      end
      if (configuration) begin
        if (beat_data[2:0] >= 3'd1 && beat_data[2:0] <= 3'd4) limit <= beat_data[2:0];
        bypass <= beat_data[8];
      end
    end
  end

  // the header reaches the slot register file a cycle later, long before its first row flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) header_valid <= 1'b0;
    else header_valid <= header;
  end

  always_ff @(posedge clk)
    if (header) begin
      header_slot <= next_slot;
      header_limit <= limit;
      header_bypass <= bypass;
    end

  // skid buffer
  localparam int SKID_DEPTH = 4;

  logic [SKID_DEPTH-1:0][1:0]  skid_slot;
  logic [SKID_DEPTH-1:0][7:0]  skid_beat;
  logic [SKID_DEPTH-1:0][31:0] skid_data;
  logic [1:0]                  skid_head;
  logic [1:0]                  skid_tail;
  logic [2:0]                  skid_count;
  logic [2:0]                  skid_count_next;
  logic                        skid_pop;

  assign write_valid = skid_count != 3'd0;
  assign write_slot = skid_slot[skid_head];
  assign write_row = skid_beat[skid_head][7:3];
  assign write_part = skid_beat[skid_head][2:0];
  assign write_nibbles = skid_data[skid_head];
  assign skid_pop = write_valid & write_grant;
  assign skid_count_next = skid_count + 3'(data_beat) - 3'(skid_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      skid_head <= skid_head + 2'(skid_pop);
      skid_tail <= skid_tail + 2'(data_beat);
      skid_count <= skid_count_next;
    end
  end

  assign frame_written = skid_pop & skid_beat[skid_head] == 8'd255;
  assign written_slot = skid_slot[skid_head];

  // ready for the beat after next
  logic       in_frame_next;
  logic [7:0] beat_count_next;
  logic       header_open;
  logic       space;
  logic       ready_next;

  always_comb begin
    in_frame_next = in_frame;
    beat_count_next = beat_count;
    if (header) begin
      in_frame_next = 1'b1;
      beat_count_next = 8'd0;
    end
    if (data_beat) begin
      beat_count_next = beat_count + 8'd1;
      if (beat_count == 8'd255) in_frame_next = 1'b0;
    end
  end

  // the last data beat can be on its way only if in_ready is high now, so with in_ready low it
  // must still be taken, and the header gate applies only after a cycle that may have taken it
  logic last_beat_taken;

  assign last_beat_taken = beat_count_next == 8'd255 & in_ready;
  assign header_open = ~hold & ~slot_busy[next_slot] & macro_clean[next_slot[0]];
  assign space = 4'(skid_count_next) + 4'(in_ready) + 4'd1 <= 4'(SKID_DEPTH);
  assign ready_next = space & ((in_frame_next & ~last_beat_taken) | header_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) in_ready <= 1'b0;
    else in_ready <= ready_next;
  end

  // arrival syndromes
  logic [2:0] part;
  logic [4:0] row;
  logic       row_end;
  logic [7:0] term_s1;
  logic [7:0] term_s3;
  logic [7:0] sum_s1;
  logic [7:0] sum_s3;
  logic       sum_s0;
  logic       sum_lost;
  logic [7:0] next_s1;
  logic [7:0] next_s3;
  logic       next_s0;
  logic       next_lost;
  logic       decode_row;

  assign part = beat_count[2:0];
  assign row = beat_count[7:3];
  assign row_end = data_beat & part == 3'd7;
  assign decode_row = row_end & ~frame_bypass;

  always_comb begin
    term_s1 = 8'h00;
    term_s3 = 8'h00;
    for (int column = 0; column < 32; column++) begin
      // column 255 has locator 0
      if (beat_data[column] && !(column == 31 && part == 3'd7)) begin
        term_s1 ^= WEIGHT_S1[column];
        term_s3 ^= WEIGHT_S3[column];
      end
    end
    next_s1 = (part == 3'd0) ? term_s1 : gf8_multiply(sum_s1, STEP_S1) ^ term_s1;
    next_s3 = (part == 3'd0) ? term_s3 : gf8_multiply(sum_s3, STEP_S3) ^ term_s3;
    next_s0 = ^beat_data ^ (part != 3'd0 && sum_s0);
    next_lost = beat_lost | (part != 3'd0 && sum_lost);
  end

  logic       lane_start;
  logic       lane_pending;
  logic [7:0] syndrome_s1;
  logic [7:0] syndrome_s3;
  logic       syndrome_s0;
  logic       lane_lost;
  logic [4:0] lane_row;
  logic [1:0] lane_slot;

  // bank b takes the nibble of columns 32 k + 4 ((b - r / 4) mod 8)
  logic [31:0] bank_nibbles;

  always_comb begin
    for (int bank = 0; bank < 8; bank++)
      bank_nibbles[4 * bank +: 4] = beat_data[4 * 3'(bank - row[4:2]) +: 4];
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      skid_slot[skid_tail] <= frame_slot;
      skid_beat[skid_tail] <= beat_count;
      skid_data[skid_tail] <= bank_nibbles;
      sum_s1 <= next_s1;
      sum_s3 <= next_s3;
      sum_s0 <= next_s0;
      sum_lost <= next_lost;
    end
    if (decode_row) begin
      syndrome_s1 <= next_s1;
      syndrome_s3 <= next_s3;
      syndrome_s0 <= next_s0;
      lane_lost <= next_lost;
      lane_row <= row;
      lane_slot <= frame_slot;
    end
  end

  // arrival row decoder
  logic        lane_done;
  logic        lane_failed;
  logic [1:0]  lane_error_count;
  logic [15:0] lane_error_columns;
  logic [4:0]  lane_erasure_values;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start <= 1'b0;
      lane_pending <= 1'b0;
    end else begin
      lane_start <= decode_row;
      if (decode_row) lane_pending <= 1'b1;
      else if (lane_done) lane_pending <= 1'b0;
    end
  end

  row_lane lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (lane_start),
    .syndrome_s0    (syndrome_s0),
    .syndrome_s1    (syndrome_s1),
    .syndrome_s3    (syndrome_s3),
    .erasure_count  (3'd0),
    .erasure_columns(40'd0),
    .done           (lane_done),
    .failed         (lane_failed),
    .error_count    (lane_error_count),
    .error_columns  (lane_error_columns),
    .erasure_values (lane_erasure_values)
  );

  // row flags and pending corrections
  logic bypass_end;

  assign bypass_end = row_end & frame_bypass & row == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_flag_valid <= 1'b0;
      correction_valid <= 2'b00;
      rows_decoded <= 1'b0;
    end else begin
      row_flag_valid <= lane_done & lane_pending & (lane_lost | lane_failed);
      correction_valid[0] <= lane_done & lane_pending & ~lane_lost & ~lane_failed
                           & lane_error_count != 2'd0;
      correction_valid[1] <= lane_done & lane_pending & ~lane_lost & ~lane_failed
                           & lane_error_count == 2'd2;
      rows_decoded <= (lane_done & lane_pending & lane_row == 5'd31) | bypass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_done && lane_pending) begin
      row_flag_slot <= lane_slot;
      row_flag_row <= lane_row;
      correction_macro <= lane_slot[0];
      correction_row <= lane_row;
      correction_columns <= lane_error_columns;
    end
    decoded_slot <= bypass_end ? frame_slot : lane_slot;
  end

  assign idle = ~in_frame & skid_count == 3'd0 & ~lane_pending & ~lane_start;

  // the arrival lane must answer within its interval, rows come at most every eight cycles
  logic [3:0] lane_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lane_age <= 4'd0;
    else if (lane_start) lane_age <= 4'd1;
    else if (lane_pending && lane_age != 4'd15) lane_age <= lane_age + 4'd1;
  end

  lane_interval: assert property (@(posedge clk) disable iff (!rst_n)
    !(lane_pending && !lane_start && lane_age > 4'(ROW_LANE_INTERVAL)));

  skid_space: assert property (@(posedge clk) disable iff (!rst_n)
    !(data_beat && skid_count == 3'(SKID_DEPTH) && !skid_pop));

  header_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(header && slot_busy[next_slot]));

endmodule
