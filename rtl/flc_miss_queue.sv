module flc_miss_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,

  input  logic         push,
  input  logic [2:0]   push_tag,
  output logic [2:0]   request_tag,
  input  logic [103:0] request_key,
  output logic         request_sent,
  output logic [2:0]   request_sent_tag,

  output logic         eng_req_valid,
  input  logic         eng_req_ready,
  output logic [103:0] eng_req_key,
  output logic [2:0]   eng_req_tag,

  input  logic         eng_rsp_valid,
  output logic         eng_rsp_ready,
  input  logic [2:0]   eng_rsp_tag,
  input  logic [15:0]  eng_rsp_class,

  output logic         answer_valid,
  output logic [2:0]   answer_tag,
  output logic [15:0]  answer_class
);

  logic [2:0] tags [8];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] fill;
  logic       load;
  logic       valid_q;
  logic       rsp_ready_q;
  logic       push_q;
  logic [2:0] push_tag_q;

  // tags of requested entries, at most one per table entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    push_tag_q <= push_tag;
    if (push_q) begin
      tags[write_pointer] <= push_tag_q;
    end
  end

  assign request_tag = tags[read_pointer];
  assign load = ~valid_q & (fill != 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push_q};
      read_pointer <= read_pointer + {2'd0, load};
      fill <= fill + {3'd0, push_q} - {3'd0, load};
    end
  end

  // request port
  // the register reloads only while its valid is low, so a transfer is always followed by an idle cycle
  assign eng_req_valid = valid_q & port_reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      request_sent <= 1'b0;
    end else begin
      valid_q <= load | (valid_q & ~eng_req_ready);
      request_sent <= valid_q & eng_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      eng_req_key <= request_key;
      eng_req_tag <= request_tag;
    end
  end

  assign request_sent_tag = eng_req_tag;

  // response port
  assign eng_rsp_ready = rsp_ready_q & port_reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_ready_q <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      rsp_ready_q <= 1'b1;
      answer_valid <= eng_rsp_valid & eng_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    answer_tag <= eng_rsp_tag;
    answer_class <= eng_rsp_class;
  end

endmodule
