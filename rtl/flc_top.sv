module flc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out,

  input  logic [1:0]   key_valid,
  output logic         key_ready,
  input  logic [103:0] key_tuple0,
  input  logic [103:0] key_tuple1,
  input  logic [15:0]  key_seq0,
  input  logic [15:0]  key_seq1,

  output logic [1:0]   res_valid,
  input  logic         res_ready,
  output logic [15:0]  res_seq0,
  output logic [15:0]  res_seq1,
  output logic [15:0]  res_class0,
  output logic [15:0]  res_class1,
  output logic         res_hit0,
  output logic         res_hit1,

  output logic         eng_req_valid,
  input  logic         eng_req_ready,
  output logic [103:0] eng_req_key,
  output logic [2:0]   eng_req_tag,
  input  logic         eng_rsp_valid,
  output logic         eng_rsp_ready,
  input  logic [2:0]   eng_rsp_tag,
  input  logic [15:0]  eng_rsp_class,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [3:0]   ring_node_id,
  input  logic         ring_in_valid,
  input  logic         ring_in_resp,
  input  logic         ring_in_write,
  input  logic [3:0]   ring_in_node,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_resp,
  output logic         ring_out_write,
  output logic [3:0]   ring_out_node,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data
);

  logic              core_reset_n;
  logic              ring_reset_n;
  logic              reset_stage;

  logic [1:0]        lane_valid;
  logic [103:0]      lane_key0;
  logic [103:0]      lane_key1;
  logic [15:0]       lane_seq0;
  logic [15:0]       lane_seq1;
  logic [5:0]        lane_tag0;
  logic [5:0]        lane_tag1;
  logic [7:0]        lane_slice0;
  logic [7:0]        lane_slice1;
  logic [1:0]        accepted_count;
  logic              ingress_idle;
  logic [1:0]        retire_count;
  logic [1:0]        hit_count;

  logic [7:0]        slice_pop;
  logic [7:0]        port_idle;
  logic [7:0]        hit_valid;
  logic [7:0][5:0]   hit_tag;
  logic [7:0][15:0]  hit_class;
  logic [7:0]        miss_valid;
  logic [7:0][5:0]   miss_tag;
  logic [7:0][103:0] miss_key;
  logic [7:0]        miss_grant;
  logic [7:0]        insert_done_valid;
  logic [7:0]        insert_done_lost;
  logic [7:0][2:0]   insert_done_tag;
  logic [3:0]        loss_count;

  logic [7:0]        slice_clk;
  logic [7:0]        slice_rst_n;
  logic [7:0]        req_valid;
  logic [7:0]        req_ready;
  logic [7:0][103:0] req_key;
  logic [7:0][5:0]   req_tag;
  logic [7:0]        ins_valid;
  logic [7:0]        ins_ready;
  logic [103:0]      ins_key;
  logic [15:0]       ins_class;
  logic [2:0]        ins_tag;
  logic [7:0]        rsp_valid;
  logic [7:0]        rsp_ready;
  logic [7:0]        rsp_hit;
  logic [7:0][15:0]  rsp_class;
  logic [7:0][5:0]   rsp_tag;
  logic [7:0][103:0] rsp_key;
  logic [7:0]        done_valid;
  logic [7:0]        done_lost;
  logic [7:0][2:0]   done_tag;
  logic [7:0]        ctl_flush;
  logic [7:0]        ctl_busy;

  logic              table_miss_valid;
  logic [5:0]        table_miss_tag;
  logic [103:0]      table_miss_key;
  logic              table_miss_pop;
  logic              miss_idle;

  logic              answer_valid;
  logic [2:0]        answer_tag;
  logic [15:0]       answer_class;
  logic              answer_dropped;
  logic              request_push;
  logic [2:0]        request_push_tag;
  logic [2:0]        request_tag;
  logic [103:0]      request_key;
  logic              request_sent;
  logic [2:0]        request_sent_tag;

  logic              channel_miss_valid;
  logic              channel_miss_direct;
  logic [5:0]        channel_miss_rob_tag;
  logic [2:0]        channel_miss_pmt_tag;
  logic [15:0]       channel_miss_class;
  logic              channel_answer_valid;
  logic [2:0]        channel_answer_tag;
  logic [15:0]       channel_answer_class;

  logic              core_ready;
  logic              intake_enable;
  logic              mark_stale;
  logic              free_filled;
  logic              answered_any;
  logic              flush_pulse;
  logic              sweep_hold;
  logic              flush_done;
  logic              flush_request;
  logic              flush_ack;
  logic              snapshot_request;
  logic              snapshot_ack;
  logic [6:0][31:0]  snapshot;

  // resets
  flc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_n)
  );

  flc_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  // registered reset for the top's units and the slices' reset pipeline
  always_ff @(posedge clk) begin
    reset_stage <= core_reset_n;
  end

  // ingress and reorder buffer
  flc_ingress u_ingress (
    .clk            (clk),
    .reset_n        (reset_stage),
    .port_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_tuple0     (key_tuple0),
    .key_tuple1     (key_tuple1),
    .key_seq0       (key_seq0),
    .key_seq1       (key_seq1),
    .intake_enable  (intake_enable),
    .retire_count   (retire_count),
    .slice_pop      (slice_pop),
    .lane_valid     (lane_valid),
    .lane_key0      (lane_key0),
    .lane_key1      (lane_key1),
    .lane_seq0      (lane_seq0),
    .lane_seq1      (lane_seq1),
    .lane_tag0      (lane_tag0),
    .lane_tag1      (lane_tag1),
    .lane_slice0    (lane_slice0),
    .lane_slice1    (lane_slice1),
    .accepted_count (accepted_count),
    .idle           (ingress_idle)
  );

  flc_rob u_rob (
    .clk                  (clk),
    .reset_n              (reset_stage),
    .port_reset_n         (core_reset_n),
    .scan_en              (scan_en),
    .lane_valid           (lane_valid),
    .lane_tag0            (lane_tag0),
    .lane_seq0            (lane_seq0),
    .lane_seq1            (lane_seq1),
    .hit_valid            (hit_valid),
    .hit_tag              (hit_tag),
    .hit_class            (hit_class),
    .channel_miss_valid   (channel_miss_valid),
    .channel_miss_direct  (channel_miss_direct),
    .channel_miss_rob_tag (channel_miss_rob_tag),
    .channel_miss_pmt_tag (channel_miss_pmt_tag),
    .channel_miss_class   (channel_miss_class),
    .channel_answer_valid (channel_answer_valid),
    .channel_answer_tag   (channel_answer_tag),
    .channel_answer_class (channel_answer_class),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_seq0             (res_seq0),
    .res_seq1             (res_seq1),
    .res_class0           (res_class0),
    .res_class1           (res_class1),
    .res_hit0             (res_hit0),
    .res_hit1             (res_hit1),
    .retire_count         (retire_count),
    .hit_count            (hit_count)
  );

  // slices and their ports on the band
  for (genvar s = 0; s < 8; s++) begin : g_slice
    flc_slice_port u_port (
      .clk               (clk),
      .reset_n           (reset_stage),
      .scan_en           (scan_en),
      .lane_write        ({lane_valid[1] & lane_slice1[s], lane_valid[0] & lane_slice0[s]}),
      .lane_key0         (lane_key0),
      .lane_key1         (lane_key1),
      .lane_tag0         (lane_tag0),
      .lane_tag1         (lane_tag1),
      .pop               (slice_pop[s]),
      .slice_clk         (slice_clk[s]),
      .slice_rst_n       (slice_rst_n[s]),
      .req_valid         (req_valid[s]),
      .req_ready         (req_ready[s]),
      .req_key           (req_key[s]),
      .req_tag           (req_tag[s]),
      .rsp_valid         (rsp_valid[s]),
      .rsp_ready         (rsp_ready[s]),
      .rsp_hit           (rsp_hit[s]),
      .rsp_class         (rsp_class[s]),
      .rsp_tag           (rsp_tag[s]),
      .rsp_key           (rsp_key[s]),
      .ins_valid         (ins_valid[s]),
      .ins_ready         (ins_ready[s]),
      .done_valid        (done_valid[s]),
      .done_lost         (done_lost[s]),
      .done_tag          (done_tag[s]),
      .flush_pulse       (flush_pulse),
      .sweep_hold        (sweep_hold),
      .ctl_flush         (ctl_flush[s]),
      .ctl_busy          (ctl_busy[s]),
      .hit_valid         (hit_valid[s]),
      .hit_tag           (hit_tag[s]),
      .hit_class         (hit_class[s]),
      .miss_valid        (miss_valid[s]),
      .miss_tag          (miss_tag[s]),
      .miss_key          (miss_key[s]),
      .miss_grant        (miss_grant[s]),
      .insert_done_valid (insert_done_valid[s]),
      .insert_done_lost  (insert_done_lost[s]),
      .insert_done_tag   (insert_done_tag[s]),
      .idle              (port_idle[s])
    );
  end

  flc_slice u_slice_0 (
    .clk        (slice_clk[0]),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6:0]),
    .scan_out   (scan_out[6:0]),
    .req_valid  (req_valid[0]),
    .req_ready  (req_ready[0]),
    .req_key    (req_key[0]),
    .req_tag    (req_tag[0]),
    .ins_valid  (ins_valid[0]),
    .ins_ready  (ins_ready[0]),
    .ins_key    (ins_key),
    .ins_class  (ins_class),
    .ins_tag    (ins_tag),
    .rsp_valid  (rsp_valid[0]),
    .rsp_ready  (rsp_ready[0]),
    .rsp_hit    (rsp_hit[0]),
    .rsp_class  (rsp_class[0]),
    .rsp_tag    (rsp_tag[0]),
    .rsp_key    (rsp_key[0]),
    .done_valid (done_valid[0]),
    .done_lost  (done_lost[0]),
    .done_tag   (done_tag[0]),
    .ctl_flush  (ctl_flush[0]),
    .ctl_busy   (ctl_busy[0]),
    .ctl_spare  (4'd0)
  );

  flc_slice u_slice_1 (
    .clk        (slice_clk[1]),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:7]),
    .scan_out   (scan_out[13:7]),
    .req_valid  (req_valid[1]),
    .req_ready  (req_ready[1]),
    .req_key    (req_key[1]),
    .req_tag    (req_tag[1]),
    .ins_valid  (ins_valid[1]),
    .ins_ready  (ins_ready[1]),
    .ins_key    (ins_key),
    .ins_class  (ins_class),
    .ins_tag    (ins_tag),
    .rsp_valid  (rsp_valid[1]),
    .rsp_ready  (rsp_ready[1]),
    .rsp_hit    (rsp_hit[1]),
    .rsp_class  (rsp_class[1]),
    .rsp_tag    (rsp_tag[1]),
    .rsp_key    (rsp_key[1]),
    .done_valid (done_valid[1]),
    .done_lost  (done_lost[1]),
    .done_tag   (done_tag[1]),
    .ctl_flush  (ctl_flush[1]),
    .ctl_busy   (ctl_busy[1]),
    .ctl_spare  (4'd0)
  );

  flc_slice u_slice_2 (
    .clk        (slice_clk[2]),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[20:14]),
    .scan_out   (scan_out[20:14]),
    .req_valid  (req_valid[2]),
    .req_ready  (req_ready[2]),
    .req_key    (req_key[2]),
    .req_tag    (req_tag[2]),
    .ins_valid  (ins_valid[2]),
    .ins_ready  (ins_ready[2]),
    .ins_key    (ins_key),
    .ins_class  (ins_class),
    .ins_tag    (ins_tag),
    .rsp_valid  (rsp_valid[2]),
    .rsp_ready  (rsp_ready[2]),
    .rsp_hit    (rsp_hit[2]),
    .rsp_class  (rsp_class[2]),
    .rsp_tag    (rsp_tag[2]),
    .rsp_key    (rsp_key[2]),
    .done_valid (done_valid[2]),
    .done_lost  (done_lost[2]),
    .done_tag   (done_tag[2]),
    .ctl_flush  (ctl_flush[2]),
    .ctl_busy   (ctl_busy[2]),
    .ctl_spare  (4'd0)
  );

  flc_slice u_slice_3 (
    .clk        (slice_clk[3]),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:21]),
    .scan_out   (scan_out[27:21]),
    .req_valid  (req_valid[3]),
    .req_ready  (req_ready[3]),
    .req_key    (req_key[3]),
    .req_tag    (req_tag[3]),
    .ins_valid  (ins_valid[3]),
    .ins_ready  (ins_ready[3]),
    .ins_key    (ins_key),
    .ins_class  (ins_class),
    .ins_tag    (ins_tag),
    .rsp_valid  (rsp_valid[3]),
    .rsp_ready  (rsp_ready[3]),
    .rsp_hit    (rsp_hit[3]),
    .rsp_class  (rsp_class[3]),
    .rsp_tag    (rsp_tag[3]),
    .rsp_key    (rsp_key[3]),
    .done_valid (done_valid[3]),
    .done_lost  (done_lost[3]),
    .done_tag   (done_tag[3]),
    .ctl_flush  (ctl_flush[3]),
    .ctl_busy   (ctl_busy[3]),
    .ctl_spare  (4'd0)
  );

  flc_slice u_slice_4 (
    .clk        (slice_clk[4]),
    .rst_n      (slice_rst_n[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[34:28]),
    .scan_out   (scan_out[34:28]),
    .req_valid  (req_valid[4]),
    .req_ready  (req_ready[4]),
    .req_key    (req_key[4]),
    .req_tag    (req_tag[4]),
    .ins_valid  (ins_valid[4]),
    .ins_ready  (ins_ready[4]),
    .ins_key    (ins_key),
    .ins_class  (ins_class),
    .ins_tag    (ins_tag),
    .rsp_valid  (rsp_valid[4]),
    .rsp_ready  (rsp_ready[4]),
    .rsp_hit    (rsp_hit[4]),
    .rsp_class  (rsp_class[4]),
    .rsp_tag    (rsp_tag[4]),
    .rsp_key    (rsp_key[4]),
    .done_valid (done_valid[4]),
    .done_lost  (done_lost[4]),
    .done_tag   (done_tag[4]),
    .ctl_flush  (ctl_flush[4]),
    .ctl_busy   (ctl_busy[4]),
    .ctl_spare  (4'd0)
  );

  flc_slice u_slice_5 (
    .clk        (slice_clk[5]),
    .rst_n      (slice_rst_n[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[41:35]),
    .scan_out   (scan_out[41:35]),
    .req_valid  (req_valid[5]),
    .req_ready  (req_ready[5]),
    .req_key    (req_key[5]),
    .req_tag    (req_tag[5]),
    .ins_valid  (ins_valid[5]),
    .ins_ready  (ins_ready[5]),
    .ins_key    (ins_key),
    .ins_class  (ins_class),
    .ins_tag    (ins_tag),
    .rsp_valid  (rsp_valid[5]),
    .rsp_ready  (rsp_ready[5]),
    .rsp_hit    (rsp_hit[5]),
    .rsp_class  (rsp_class[5]),
    .rsp_tag    (rsp_tag[5]),
    .rsp_key    (rsp_key[5]),
    .done_valid (done_valid[5]),
    .done_lost  (done_lost[5]),
    .done_tag   (done_tag[5]),
    .ctl_flush  (ctl_flush[5]),
    .ctl_busy   (ctl_busy[5]),
    .ctl_spare  (4'd0)
  );

  flc_slice u_slice_6 (
    .clk        (slice_clk[6]),
    .rst_n      (slice_rst_n[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[48:42]),
    .scan_out   (scan_out[48:42]),
    .req_valid  (req_valid[6]),
    .req_ready  (req_ready[6]),
    .req_key    (req_key[6]),
    .req_tag    (req_tag[6]),
    .ins_valid  (ins_valid[6]),
    .ins_ready  (ins_ready[6]),
    .ins_key    (ins_key),
    .ins_class  (ins_class),
    .ins_tag    (ins_tag),
    .rsp_valid  (rsp_valid[6]),
    .rsp_ready  (rsp_ready[6]),
    .rsp_hit    (rsp_hit[6]),
    .rsp_class  (rsp_class[6]),
    .rsp_tag    (rsp_tag[6]),
    .rsp_key    (rsp_key[6]),
    .done_valid (done_valid[6]),
    .done_lost  (done_lost[6]),
    .done_tag   (done_tag[6]),
    .ctl_flush  (ctl_flush[6]),
    .ctl_busy   (ctl_busy[6]),
    .ctl_spare  (4'd0)
  );

  flc_slice u_slice_7 (
    .clk        (slice_clk[7]),
    .rst_n      (slice_rst_n[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[55:49]),
    .scan_out   (scan_out[55:49]),
    .req_valid  (req_valid[7]),
    .req_ready  (req_ready[7]),
    .req_key    (req_key[7]),
    .req_tag    (req_tag[7]),
    .ins_valid  (ins_valid[7]),
    .ins_ready  (ins_ready[7]),
    .ins_key    (ins_key),
    .ins_class  (ins_class),
    .ins_tag    (ins_tag),
    .rsp_valid  (rsp_valid[7]),
    .rsp_ready  (rsp_ready[7]),
    .rsp_hit    (rsp_hit[7]),
    .rsp_class  (rsp_class[7]),
    .rsp_tag    (rsp_tag[7]),
    .rsp_key    (rsp_key[7]),
    .done_valid (done_valid[7]),
    .done_lost  (done_lost[7]),
    .done_tag   (done_tag[7]),
    .ctl_flush  (ctl_flush[7]),
    .ctl_busy   (ctl_busy[7]),
    .ctl_spare  (4'd0)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[71:56] = 16'd0;

  // misses, pending-miss table and engine
  flc_miss_bus u_miss_bus (
    .clk        (clk),
    .reset_n    (reset_stage),
    .scan_en    (scan_en),
    .miss_valid (miss_valid),
    .miss_tag   (miss_tag),
    .miss_key   (miss_key),
    .miss_grant (miss_grant),
    .head_pop   (table_miss_pop),
    .head_valid (table_miss_valid),
    .head_tag   (table_miss_tag),
    .head_key   (table_miss_key),
    .idle       (miss_idle)
  );

  flc_pmt u_pmt (
    .clk                  (clk),
    .reset_n              (reset_stage),
    .scan_en              (scan_en),
    .miss_valid           (table_miss_valid),
    .miss_rob_tag         (table_miss_tag),
    .miss_key             (table_miss_key),
    .miss_pop             (table_miss_pop),
    .answer_valid         (answer_valid),
    .answer_tag           (answer_tag),
    .answer_class         (answer_class),
    .answer_dropped       (answer_dropped),
    .request_push         (request_push),
    .request_push_tag     (request_push_tag),
    .request_tag          (request_tag),
    .request_key          (request_key),
    .request_sent         (request_sent),
    .request_sent_tag     (request_sent_tag),
    .ins_valid            (ins_valid),
    .ins_ready            (ins_ready),
    .ins_key              (ins_key),
    .ins_class            (ins_class),
    .ins_tag              (ins_tag),
    .done_valid           (insert_done_valid),
    .done_tag             (insert_done_tag),
    .mark_stale           (mark_stale),
    .free_filled          (free_filled),
    .answered_any         (answered_any),
    .channel_miss_valid   (channel_miss_valid),
    .channel_miss_direct  (channel_miss_direct),
    .channel_miss_rob_tag (channel_miss_rob_tag),
    .channel_miss_pmt_tag (channel_miss_pmt_tag),
    .channel_miss_class   (channel_miss_class),
    .channel_answer_valid (channel_answer_valid),
    .channel_answer_tag   (channel_answer_tag),
    .channel_answer_class (channel_answer_class)
  );

  flc_miss_queue u_miss_queue (
    .clk              (clk),
    .reset_n          (reset_stage),
    .port_reset_n     (core_reset_n),
    .push             (request_push),
    .push_tag         (request_push_tag),
    .request_tag      (request_tag),
    .request_key      (request_key),
    .request_sent     (request_sent),
    .request_sent_tag (request_sent_tag),
    .eng_req_valid    (eng_req_valid),
    .eng_req_ready    (eng_req_ready),
    .eng_req_key      (eng_req_key),
    .eng_req_tag      (eng_req_tag),
    .eng_rsp_valid    (eng_rsp_valid),
    .eng_rsp_ready    (eng_rsp_ready),
    .eng_rsp_tag      (eng_rsp_tag),
    .eng_rsp_class    (eng_rsp_class),
    .answer_valid     (answer_valid),
    .answer_tag       (answer_tag),
    .answer_class     (answer_class)
  );

  // flush, counters and the register ring
  flc_flush_control u_flush_control (
    .clk           (clk),
    .reset_n       (reset_stage),
    .flush_request (flush_request),
    .flush_ack     (flush_ack),
    .ingress_idle  (ingress_idle),
    .port_idle     (port_idle),
    .miss_idle     (miss_idle),
    .answered_any  (answered_any),
    .ctl_busy      (ctl_busy),
    .core_ready    (core_ready),
    .intake_enable (intake_enable),
    .mark_stale    (mark_stale),
    .free_filled   (free_filled),
    .flush_pulse   (flush_pulse),
    .sweep_hold    (sweep_hold),
    .flush_done    (flush_done)
  );

  // insert losses of all slices
  always_comb begin
    loss_count = 4'd0;
    for (int s = 0; s < 8; s++) begin
      loss_count = loss_count + {3'd0, insert_done_lost[s]};
    end
  end

  flc_counters u_counters (
    .clk              (clk),
    .reset_n          (reset_stage),
    .lookup_count     (accepted_count),
    .hit_count        (hit_count),
    .miss_event       (table_miss_pop),
    .request_event    (request_sent),
    .drop_event       (answer_dropped),
    .flush_event      (flush_done),
    .loss_count       (loss_count),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

  flc_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .reset_n          (ring_reset_n),
    .ring_node_id     (ring_node_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_resp     (ring_in_resp),
    .ring_in_write    (ring_in_write),
    .ring_in_node     (ring_in_node),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_resp    (ring_out_resp),
    .ring_out_write   (ring_out_write),
    .ring_out_node    (ring_out_node),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .flush_request    (flush_request),
    .snapshot_request (snapshot_request),
    .flush_ack        (flush_ack),
    .snapshot_ack     (snapshot_ack),
    .core_ready       (core_ready),
    .snapshot         (snapshot)
  );

endmodule
