module flc_rob (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            port_reset_n,
  input  logic            scan_en,

  input  logic [1:0]      lane_valid,
  input  logic [5:0]      lane_tag0,
  input  logic [15:0]     lane_seq0,
  input  logic [15:0]     lane_seq1,

  input  logic [7:0]      hit_valid,
  input  logic [7:0][5:0] hit_tag,
  input  logic [7:0][15:0] hit_class,

  input  logic            channel_miss_valid,
  input  logic            channel_miss_direct,
  input  logic [5:0]      channel_miss_rob_tag,
  input  logic [2:0]      channel_miss_pmt_tag,
  input  logic [15:0]     channel_miss_class,
  input  logic            channel_answer_valid,
  input  logic [2:0]      channel_answer_tag,
  input  logic [15:0]     channel_answer_class,

  output logic [1:0]      res_valid,
  input  logic            res_ready,
  output logic [15:0]     res_seq0,
  output logic [15:0]     res_seq1,
  output logic [15:0]     res_class0,
  output logic [15:0]     res_class1,
  output logic            res_hit0,
  output logic            res_hit1,

  output logic [1:0]      retire_count,
  output logic [1:0]      hit_count
);

  logic        miss_valid_q;
  logic        miss_direct_q;
  logic [5:0]  miss_rob_tag_q;
  logic [2:0]  miss_pmt_tag_q;
  logic [15:0] miss_class_q;
  logic        answer_valid_q;
  logic [2:0]  answer_tag_q;
  logic [15:0] answer_class_q;

  logic [63:0] alloc_select;
  logic [63:0] slice_select [8];
  logic [63:0] direct_select;
  logic [63:0] park_select;
  logic [15:0] bank_seq [2];

  logic [15:0] seq      [64];
  logic [15:0] class_q  [64];
  logic        hit      [64];
  logic        done     [64];
  logic        parked   [64];
  logic [2:0]  park_tag [64];

  logic [6:0]  head;
  logic [6:0]  tail;
  logic [6:0]  available;
  logic [33:0] entry [64];
  logic [1:0]  head_bank;
  logic [3:0]  bank_retired;
  logic [15:0] bank_select [4];
  logic [33:0] window_next [4];
  logic [33:0] window [4];
  logic [1:0]  window_offset;
  logic [2:0]  window_available;
  logic [33:0] first_entry;
  logic [33:0] second_entry;
  logic        first_allowed;
  logic        second_allowed;
  logic        retire_first;
  logic        retire_second;
  logic        take;
  logic [1:0]  res_valid_q;
  logic        unit_enable;
  logic        unit_clk;

  // channel from the pending-miss table, one wire stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_valid_q <= 1'b0;
      answer_valid_q <= 1'b0;
    end else begin
      miss_valid_q <= channel_miss_valid;
      answer_valid_q <= channel_answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    miss_direct_q <= channel_miss_direct;
    miss_rob_tag_q <= channel_miss_rob_tag;
    miss_pmt_tag_q <= channel_miss_pmt_tag;
    miss_class_q <= channel_miss_class;
    answer_tag_q <= channel_answer_tag;
    answer_class_q <= channel_answer_class;
  end

  // write selects
  assign alloc_select = ({63'd0, lane_valid[0]} << lane_tag0) | ({63'd0, lane_valid[1]} << (lane_tag0 + 6'd1));
  assign direct_select = {63'd0, miss_valid_q & miss_direct_q} << miss_rob_tag_q;
  assign park_select = {63'd0, miss_valid_q & ~miss_direct_q} << miss_rob_tag_q;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_select[s] = {63'd0, hit_valid[s]} << hit_tag[s];
    end
  end

  // lane 0 and lane 1 always fall in different banks
  assign bank_seq[0] = lane_tag0[0] ? lane_seq1 : lane_seq0;
  assign bank_seq[1] = lane_tag0[0] ? lane_seq0 : lane_seq1;

  assign unit_enable = ~reset_n | (lane_valid != 2'b00) | (hit_valid != 8'd0) | miss_valid_q | answer_valid_q;

  flc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // entries
  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic        slice_write;
    logic        answer_write;
    logic [15:0] slice_class;

    always_comb begin
      slice_write = 1'b0;
      slice_class = '0;
      for (int s = 0; s < 8; s++) begin
        slice_write = slice_write | slice_select[s][i];
        slice_class = slice_class | ({16{slice_select[s][i]}} & hit_class[s]);
      end
    end

    assign answer_write = answer_valid_q & parked[i] & (park_tag[i] == answer_tag_q);

    always_ff @(posedge unit_clk) begin
      if (alloc_select[i]) begin
        seq[i] <= bank_seq[i % 2];
      end
      if (slice_write | direct_select[i] | answer_write) begin
        class_q[i] <= slice_class
                    | ({16{direct_select[i]}} & miss_class_q)
                    | ({16{answer_write}} & answer_class_q);
        hit[i] <= slice_write;
      end
      if (alloc_select[i]) begin
        done[i] <= 1'b0;
      end else if (slice_write | direct_select[i] | answer_write) begin
        done[i] <= 1'b1;
      end
      if (alloc_select[i] | answer_write) begin
        parked[i] <= 1'b0;
      end else if (park_select[i]) begin
        parked[i] <= 1'b1;
      end
      if (park_select[i]) begin
        park_tag[i] <= miss_pmt_tag_q;
      end
    end

    assign entry[i] = {done[i], hit[i], class_q[i], seq[i]};
  end

  // retire window
  // the next entry of each of four banks (index mod 4) is read a cycle ahead through a one-hot row select, so the
  // result port registers load from four registers and not from the 64-entry mux. Only entries that were already
  // allocated at that read may retire from it.
  assign available = tail - head;
  assign head_bank = head[1:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      window_next[b] = '0;
      for (int r = 0; r < 16; r++) begin
        window_next[b] = window_next[b] | ({34{bank_select[b][r]}} & entry[4 * r + b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail != head) begin
      window <= window_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_offset <= 2'd0;
      window_available <= 3'd0;
    end else begin
      window_offset <= retire_count;
      window_available <= (available > 7'd4) ? 3'd4 : available[2:0];
    end
  end

  // retirement, two per cycle in order
  assign first_entry = window[head_bank];
  assign second_entry = window[head_bank + 2'd1];
  assign first_allowed = {1'b0, window_offset} < window_available;
  assign second_allowed = {1'b0, window_offset} + 3'd1 < window_available;

  assign take = ~res_valid_q[0] | res_ready;
  assign retire_first = first_allowed & first_entry[33];
  assign retire_second = retire_first & second_allowed & second_entry[33];
  assign retire_count = take ? {retire_first & retire_second, retire_first ^ retire_second} : 2'd0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_retired[b] = ((retire_count != 2'd0) & (head_bank == 2'(b)))
                      | ((retire_count == 2'd2) & (head_bank + 2'd1 == 2'(b)));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!reset_n) begin
        bank_select[b] <= 16'd1;
      end else if (bank_retired[b]) begin
        bank_select[b] <= {bank_select[b][14:0], bank_select[b][15]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 7'd0;
      tail <= 7'd0;
      res_valid_q <= 2'b00;
    end else begin
      head <= head + {5'd0, retire_count};
      tail <= tail + {6'd0, lane_valid[0]} + {6'd0, lane_valid[1]};
      if (take) begin
        res_valid_q <= {retire_second, retire_first};
      end
    end
  end

  // result port registers
  always_ff @(posedge clk) begin
    if (take & retire_first) begin
      res_hit0 <= first_entry[32];
      res_class0 <= first_entry[31:16];
      res_seq0 <= first_entry[15:0];
    end
    if (take & retire_second) begin
      res_hit1 <= second_entry[32];
      res_class1 <= second_entry[31:16];
      res_seq1 <= second_entry[15:0];
    end
  end

  assign res_valid = res_valid_q & {2{port_reset_n}};
  assign hit_count = {1'b0, res_valid[0] & res_ready & res_hit0} + {1'b0, res_valid[1] & res_ready & res_hit1};

endmodule
