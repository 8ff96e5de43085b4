module flc_ring_node (
  input  logic             ring_clk,
  input  logic             reset_n,
  input  logic [3:0]       ring_node_id,

  input  logic             ring_in_valid,
  input  logic             ring_in_resp,
  input  logic             ring_in_write,
  input  logic [3:0]       ring_in_node,
  input  logic [7:0]       ring_in_addr,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic             ring_out_resp,
  output logic             ring_out_write,
  output logic [3:0]       ring_out_node,
  output logic [7:0]       ring_out_addr,
  output logic [31:0]      ring_out_data,

  output logic             flush_request,
  output logic             snapshot_request,
  input  logic             flush_ack,
  input  logic             snapshot_ack,
  input  logic             core_ready,
  input  logic [6:0][31:0] snapshot
);

  localparam logic [7:0]  ADDRESS_ID = 8'h00;
  localparam logic [7:0]  ADDRESS_CTRL = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS = 8'h02;
  localparam logic [7:0]  ADDRESS_SCRATCH = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h464C4301;

  logic        in_valid;
  logic        in_resp;
  logic        in_write;
  logic [3:0]  in_node;
  logic [7:0]  in_addr;
  logic [31:0] in_data;
  logic        out_valid_q;
  logic [3:0]  node_id;
  logic [31:0] scratch;
  logic        flush_ack_sync;
  logic        snapshot_ack_sync;
  logic        core_ready_sync;
  logic        flush_busy;
  logic        snapshot_busy;
  logic        addressed;
  logic        control_write;
  logic [31:0] read_value;
  logic [31:0] counter_value;

  // input stage
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_resp <= ring_in_resp;
    in_write <= ring_in_write;
    in_node <= ring_in_node;
    in_addr <= ring_in_addr;
    in_data <= ring_in_data;
    node_id <= ring_node_id;
  end

  // handshakes with the core
  // no synchronizer from the core takes the ring reset, so that the node's registers show the core as it is from
  // the first flit that the node takes after a ring reset
  flc_sync #(.WIDTH(3)) u_core_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in ({core_ready, snapshot_ack, flush_ack}),
    .sync_out ({core_ready_sync, snapshot_ack_sync, flush_ack_sync})
  );

  // an acknowledge left over from a core reset is ignored, so busy falls with the core's ready
  assign flush_busy = flush_request | (flush_ack_sync & core_ready_sync);
  assign snapshot_busy = snapshot_request | (snapshot_ack_sync & core_ready_sync);

  assign addressed = in_valid & ~in_resp & (in_node == node_id);
  assign control_write = addressed & in_write & (in_addr == ADDRESS_CTRL) & core_ready_sync;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      flush_request <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (!core_ready_sync | flush_ack_sync) begin
        flush_request <= 1'b0;
      end else if (control_write & in_data[0] & ~flush_busy) begin
        flush_request <= 1'b1;
      end
      if (!core_ready_sync | snapshot_ack_sync) begin
        snapshot_request <= 1'b0;
      end else if (control_write & in_data[1] & ~snapshot_busy) begin
        snapshot_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      scratch <= 32'd0;
    end else if (addressed & in_write & (in_addr == ADDRESS_SCRATCH)) begin
      scratch <= in_data;
    end
  end

  // register reads
  // the snapshot is read across the clock boundary only while no copy is pending
  always_comb begin
    case (in_addr)
      8'h08:   counter_value = snapshot[0];
      8'h09:   counter_value = snapshot[1];
      8'h0a:   counter_value = snapshot[2];
      8'h0b:   counter_value = snapshot[3];
      8'h0c:   counter_value = snapshot[4];
      8'h0d:   counter_value = snapshot[6];
      8'h0e:   counter_value = snapshot[5];
      default: counter_value = 32'd0;
    endcase
  end

  always_comb begin
    case (in_addr)
      ADDRESS_ID:      read_value = ID_VALUE;
      ADDRESS_STATUS:  read_value = {29'd0, core_ready_sync, snapshot_busy, flush_busy};
      ADDRESS_SCRATCH: read_value = scratch;
      default:         read_value = (core_ready_sync & ~snapshot_busy) ? counter_value : 32'd0;
    endcase
  end

  // output stage
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_resp <= in_resp | addressed;
    ring_out_write <= in_write;
    ring_out_node <= in_node;
    ring_out_addr <= in_addr;
    ring_out_data <= (addressed & ~in_write) ? read_value : in_data;
  end

  assign ring_out_valid = out_valid_q & reset_n;

endmodule
