module flc_slice_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [1:0]   lane_write,
  input  logic [103:0] lane_key0,
  input  logic [103:0] lane_key1,
  input  logic [5:0]   lane_tag0,
  input  logic [5:0]   lane_tag1,
  output logic         pop,

  output logic         slice_clk,
  output logic         slice_rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [103:0] req_key,
  output logic [5:0]   req_tag,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic         rsp_hit,
  input  logic [15:0]  rsp_class,
  input  logic [5:0]   rsp_tag,
  input  logic [103:0] rsp_key,

  input  logic         ins_valid,
  input  logic         ins_ready,
  input  logic         done_valid,
  input  logic         done_lost,
  input  logic [2:0]   done_tag,

  input  logic         flush_pulse,
  input  logic         sweep_hold,
  output logic         ctl_flush,
  input  logic         ctl_busy,

  output logic         hit_valid,
  output logic [5:0]   hit_tag,
  output logic [15:0]  hit_class,

  output logic         miss_valid,
  output logic [5:0]   miss_tag,
  output logic [103:0] miss_key,
  input  logic         miss_grant,

  output logic         insert_done_valid,
  output logic         insert_done_lost,
  output logic [2:0]   insert_done_tag,

  output logic         idle
);

  logic         slice_reset_q;
  logic         slice_in_reset;
  logic         slice_work;
  logic         linger_q;
  logic         unit_enable;
  logic         unit_clk;
  logic [1:0]   write_pointer;
  logic [1:0]   second_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   fill;
  logic [103:0] entry_key [3];
  logic [5:0]   entry_tag [3];
  logic [103:0] first_key;
  logic [5:0]   first_tag;
  logic         single_write;
  logic         response_valid;
  logic         response_hit;
  logic         response_valid_next;
  logic         response_hit_next;
  logic         rsp_take;
  logic         ready_q;
  logic [6:0]   lookups;
  logic [3:0]   inserts;
  logic         insert_take;

  // reset pipeline, last stage beside the slice
  always_ff @(posedge clk) begin
    slice_reset_q <= reset_n;
  end

  assign slice_rst_n = slice_reset_q;
  assign slice_in_reset = ~reset_n | ~slice_reset_q;

  // slice clock gate
  assign slice_work = slice_in_reset | req_valid | ins_valid | (lookups != 7'd0) | (inserts != 4'd0)
                    | ctl_busy | ctl_flush | sweep_hold;

  // one more edge after the work ends so the slice's output registers settle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      linger_q <= 1'b1;
    end else begin
      linger_q <= slice_work;
    end
  end

  flc_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_work | linger_q),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  assign unit_enable = ~reset_n | (lane_write != 2'b00) | rsp_valid;

  flc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // dispatch queue, three entries in a ring, so that the ingress's three credits cover the cycle in the lane
  // registers as well
  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    next_entry = (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  assign single_write = lane_write[0] ^ lane_write[1];
  assign first_key = lane_write[0] ? lane_key0 : lane_key1;
  assign first_tag = lane_write[0] ? lane_tag0 : lane_tag1;
  assign second_pointer = next_entry(write_pointer);

  always_ff @(posedge unit_clk) begin
    if (lane_write != 2'b00) begin
      entry_key[write_pointer] <= first_key;
      entry_tag[write_pointer] <= first_tag;
    end
    if (lane_write == 2'b11) begin
      entry_key[second_pointer] <= lane_key1;
      entry_tag[second_pointer] <= lane_tag1;
    end
  end

  assign req_valid = fill != 2'd0;
  // the pointers never reach 3, which reads entry 1 rather than an undefined value
  assign req_key = (read_pointer == 2'd2) ? entry_key[2] : entry_key[read_pointer[0]];
  assign req_tag = (read_pointer == 2'd2) ? entry_tag[2] : entry_tag[read_pointer[0]];
  assign pop = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 2'd0;
    end else begin
      if (lane_write == 2'b11) begin
        write_pointer <= next_entry(second_pointer);
      end else if (single_write) begin
        write_pointer <= second_pointer;
      end
      if (pop) begin
        read_pointer <= next_entry(read_pointer);
      end
      fill <= fill + {1'b0, lane_write[0]} + {1'b0, lane_write[1]} - {1'b0, pop};
    end
  end

  // response register
  // a hit always drains in the next cycle, a miss waits for its grant, so ready drops only behind a miss
  assign rsp_ready = ready_q;
  assign rsp_take = rsp_valid & ready_q;
  assign response_valid_next = rsp_take | (response_valid & ~response_hit & ~miss_grant);
  assign response_hit_next = rsp_take ? rsp_hit : response_hit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_hit <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      response_valid <= response_valid_next;
      response_hit <= response_hit_next;
      ready_q <= ~(response_valid_next & ~response_hit_next);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rsp_take) begin
      hit_class <= rsp_class;
      hit_tag <= rsp_tag;
      miss_key <= rsp_key;
    end
  end

  assign hit_valid = response_valid & response_hit;
  assign miss_valid = response_valid & ~response_hit;
  assign miss_tag = hit_tag;

  // insert done and flush
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      insert_done_valid <= 1'b0;
      insert_done_lost <= 1'b0;
      ctl_flush <= 1'b0;
    end else begin
      insert_done_valid <= done_valid;
      insert_done_lost <= done_valid & done_lost;
      ctl_flush <= flush_pulse;
    end
  end

  always_ff @(posedge clk) begin
    insert_done_tag <= done_tag;
  end

  // work outstanding in the slice
  assign insert_take = ins_valid & ins_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookups <= 7'd0;
      inserts <= 4'd0;
    end else begin
      lookups <= lookups + {6'd0, pop} - {6'd0, rsp_take};
      inserts <= inserts + {3'd0, insert_take} - {3'd0, done_valid};
    end
  end

  assign idle = (fill == 2'd0) & (lookups == 7'd0) & ~response_valid;

endmodule
