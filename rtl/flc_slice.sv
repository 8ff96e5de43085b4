module flc_slice (
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [103:0] req_key,
  input  logic [5:0]   req_tag,
  input  logic         ins_valid,
  output logic         ins_ready,
  input  logic [103:0] ins_key,
  input  logic [15:0]  ins_class,
  input  logic [2:0]   ins_tag,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_hit,
  output logic [15:0]  rsp_class,
  output logic [5:0]   rsp_tag,
  output logic [103:0] rsp_key,
  output logic         done_valid,
  output logic         done_lost,
  output logic [2:0]   done_tag,
  input  logic         ctl_flush,
  output logic         ctl_busy,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   ctl_spare,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [6:0]   scan_out
);

  localparam int WAYS = 4;

  logic                   reset_n;
  logic                   gate_force;
  logic                   sweep_active;
  logic                   sweep_pending;
  logic [7:0]             sweep_index;
  logic                   sweep_busy;
  logic                   request_valid;
  logic [103:0]           request_key;
  logic [5:0]             request_tag;
  logic                   request_busy;
  logic                   slot_free;
  logic                   response_busy;
  logic                   lookup_wanted;
  logic                   lookup_read;
  logic                   insert_grant;
  logic                   insert_read;
  logic                   insert_write;
  logic                   step_request;
  logic                   step_priority;
  logic                   step_read;
  logic [WAYS-1:0][7:0]   lookup_index;
  logic [WAYS-1:0][7:0]   insert_index;
  logic [WAYS-1:0]        write_way;
  logic [127:0]           write_word;
  logic [WAYS-1:0][127:0] read_word;
  logic [WAYS-1:0][120:0] read_entry;
  logic [WAYS-1:0]        way_hit;
  logic [7:0]             stash_match;
  logic                   stash_hit;
  logic [15:0]            stash_class;
  logic                   stash_full;
  logic                   stash_update;
  logic [7:0]             stash_update_mask;
  logic                   stash_place;
  logic                   moving_valid;
  logic [127:0]           moving_word;
  logic                   result_valid;
  logic                   result_hit;
  logic [15:0]            result_class;
  logic [5:0]             result_tag;
  logic [103:0]           result_key;
  logic                   insert_valid;
  logic [103:0]           insert_key;
  logic [15:0]            insert_class;
  logic [2:0]             insert_tag;
  logic [103:0]           current_key;
  logic [15:0]            current_class;
  logic                   insert_pop;
  logic                   insert_port_busy;
  logic                   engine_idle;

  // reset port register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // every unit gate opens in reset and during the sweep
  assign gate_force = !reset_n || sweep_active;

  flc_sweep u_sweep (
    .clk         (clk),
    .reset_n     (reset_n),
    .ctl_flush   (ctl_flush),
    .engine_idle (engine_idle),
    .active      (sweep_active),
    .pending     (sweep_pending),
    .index       (sweep_index),
    .busy        (sweep_busy)
  );

  flc_request_port u_request (
    .clk        (clk),
    .reset_n    (reset_n),
    .gate_force (gate_force),
    .scan_en    (scan_en),
    .hold       (sweep_active),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_key    (req_key),
    .req_tag    (req_tag),
    .advance    (lookup_read),
    .head_valid (request_valid),
    .head_key   (request_key),
    .head_tag   (request_tag),
    .busy       (request_busy)
  );

  // SRAM arbitration: sweep, then lookups, with inserts first once they have waited too long
  assign lookup_wanted = request_valid && slot_free;
  assign insert_grant = !sweep_active && step_request && (step_priority || !lookup_wanted);
  assign lookup_read = !sweep_active && lookup_wanted && !(step_request && step_priority);
  assign insert_read = insert_grant && step_read;
  assign insert_write = insert_grant && !step_read;

  flc_memory #(
    .WAYS (WAYS)
  ) u_memory (
    .clk          (clk),
    .sweep        (sweep_active),
    .sweep_index  (sweep_index),
    .lookup_read  (lookup_read),
    .lookup_index (lookup_index),
    .insert_read  (insert_read),
    .insert_write (insert_write),
    .write_way    (write_way),
    .insert_index (insert_index),
    .write_word   (write_word),
    .read_word    (read_word)
  );

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_entry[w] = read_word[w][120:0];
    end
  end

  flc_lookup #(
    .WAYS (WAYS)
  ) u_lookup (
    .clk          (clk),
    .reset_n      (reset_n),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .lookup_read  (lookup_read),
    .insert_read  (insert_read),
    .request_key  (request_key),
    .request_tag  (request_tag),
    .insert_key   (current_key),
    .lookup_index (lookup_index),
    .stash_hit    (stash_hit),
    .stash_class  (stash_class),
    .moving_valid (moving_valid),
    .moving_entry (moving_word[119:0]),
    .read_entry   (read_entry),
    .way_hit      (way_hit),
    .result_valid (result_valid),
    .result_hit   (result_hit),
    .result_class (result_class),
    .result_tag   (result_tag),
    .result_key   (result_key)
  );

  flc_stash u_stash (
    .clk          (clk),
    .reset_n      (reset_n),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .clear        (sweep_active),
    .key          (request_key),
    .hit          (stash_hit),
    .hit_class    (stash_class),
    .insert_key   (current_key),
    .insert_match (stash_match),
    .update       (stash_update),
    .update_mask  (stash_update_mask),
    .update_class (current_class),
    .place        (stash_place),
    .place_word   (moving_word),
    .full         (stash_full)
  );

  flc_response_queue u_response (
    .clk          (clk),
    .reset_n      (reset_n),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .reserve      (lookup_read),
    .slot_free    (slot_free),
    .result_valid (result_valid),
    .result_hit   (result_hit),
    .result_class (result_class),
    .result_tag   (result_tag),
    .result_key   (result_key),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_hit      (rsp_hit),
    .rsp_class    (rsp_class),
    .rsp_tag      (rsp_tag),
    .rsp_key      (rsp_key),
    .busy         (response_busy)
  );

  flc_insert_port u_insert_port (
    .clk        (clk),
    .reset_n    (reset_n),
    .gate_force (gate_force),
    .scan_en    (scan_en),
    .hold       (sweep_active),
    .ins_valid  (ins_valid),
    .ins_ready  (ins_ready),
    .ins_key    (ins_key),
    .ins_class  (ins_class),
    .ins_tag    (ins_tag),
    .pop        (insert_pop),
    .head_valid (insert_valid),
    .head_key   (insert_key),
    .head_class (insert_class),
    .head_tag   (insert_tag),
    .busy       (insert_port_busy)
  );

  flc_insert_engine #(
    .WAYS (WAYS)
  ) u_insert (
    .clk               (clk),
    .reset_n           (reset_n),
    .gate_force        (gate_force),
    .scan_en           (scan_en),
    .hold              (sweep_active || sweep_pending),
    .head_valid        (insert_valid),
    .head_key          (insert_key),
    .head_class        (insert_class),
    .head_tag          (insert_tag),
    .pop               (insert_pop),
    .current_key       (current_key),
    .current_class     (current_class),
    .step_request      (step_request),
    .step_priority     (step_priority),
    .step_read         (step_read),
    .grant             (insert_grant),
    .index             (insert_index),
    .write_way         (write_way),
    .write_word        (write_word),
    .read_word         (read_word),
    .way_hit           (way_hit),
    .stash_match       (stash_match),
    .stash_full        (stash_full),
    .stash_update      (stash_update),
    .stash_update_mask (stash_update_mask),
    .stash_place       (stash_place),
    .moving_valid      (moving_valid),
    .moving_word       (moving_word),
    .idle              (engine_idle),
    .done_valid        (done_valid),
    .done_lost         (done_lost),
    .done_tag          (done_tag)
  );

  // Busy reflects the work held at the last edge, transfers taken at it included,
  // so it stays high through the cycle in which a response or insert-done leaves.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_busy <= 1'b1;
    end else begin
      ctl_busy <= request_busy || response_busy || insert_port_busy || !engine_idle || done_valid
        || sweep_busy || (req_valid && req_ready) || (ins_valid && ins_ready) || ctl_flush;
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = 7'd0;

endmodule
