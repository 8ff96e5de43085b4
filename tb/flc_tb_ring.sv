module flc_tb_ring
  import flc_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  node_id,
  output logic        ring_in_valid,
  output logic        ring_in_resp,
  output logic        ring_in_write,
  output logic [3:0]  ring_in_node,
  output logic [7:0]  ring_in_addr,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_resp,
  input  logic        ring_out_write,
  input  logic [3:0]  ring_out_node,
  input  logic [7:0]  ring_out_addr,
  input  logic [31:0] ring_out_data
);

  localparam int TICKETS = 1024;
  localparam int RESPONSE_EDGES = 64;

  int foreign_percent;
  bit quiet;
  bit judge;
  longint edges;
  int edges_since_release;
  logic [31:0] scratch_model;

  // FLUSH writes taken by the node, and the first STATUS read after one that shows it ended
  int flush_writes;
  bit flush_open;
  bit flush_unknown;
  longint flush_write_edge;
  real flush_clear_ns;

  // the last four flits as the node took them, by edge number modulo 4
  flit_t taken [4];
  bit taken_lost [4];
  int taken_ticket [4];
  bit taken_known [4];
  logic [31:0] taken_expect [4];

  flit_t queued_flit [$];
  int queued_ticket [$];
  int driven_ticket;
  int next_ticket;
  bit ticket_done [TICKETS];
  bit ticket_ok [TICKETS];
  logic [31:0] ticket_data [TICKETS];
  real ticket_ns [TICKETS];
  longint ticket_edge [TICKETS];

  task automatic init();
    foreign_percent = 0;
    quiet = 0;
    judge = 0;
    edges = 0;
    edges_since_release = 0;
    scratch_model = '0;
    flush_writes = 0;
    flush_open = 0;
    flush_unknown = 0;
    flush_write_edge = 0;
    flush_clear_ns = 0.0;
    driven_ticket = -1;
    next_ticket = 0;
    queued_flit.delete();
    queued_ticket.delete();
    for (int slot = 0; slot < 4; slot++) begin
      taken[slot] = '0;
      taken_lost[slot] = 1;
      taken_ticket[slot] = -1;
      taken_known[slot] = 0;
      taken_expect[slot] = '0;
    end
    for (int ticket = 0; ticket < TICKETS; ticket++) begin
      ticket_done[ticket] = 0;
      ticket_ok[ticket] = 0;
      ticket_data[ticket] = '0;
      ticket_ns[ticket] = 0.0;
      ticket_edge[ticket] = 0;
    end
    ring_in_valid = 0;
    ring_in_resp = 0;
    ring_in_write = 0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  function automatic bit own_request(input flit_t flit);
    return flit.valid && !flit.resp && flit.node == node_id;
  endfunction

  // read value of a register whose contents the bench knows, else known = 0
  function automatic logic [31:0] known_value(input logic [7:0] addr, output bit known);
    known = 1;
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return '0;
      ADDR_SCRATCH: return scratch_model;
      ADDR_STATUS, ADDR_LOOKUPS, ADDR_HITS, ADDR_MISSES, ADDR_ENGINE_REQUESTS,
      ADDR_DROPPED_ANSWERS, ADDR_INSERT_LOSSES, ADDR_FLUSHES: begin
        known = 0;
        return '0;
      end
      default: return '0;
    endcase
  endfunction

  task automatic post(input flit_t flit, output int ticket);
    ticket = next_ticket % TICKETS;
    next_ticket++;
    ticket_done[ticket] = 0;
    ticket_ok[ticket] = 0;
    ticket_edge[ticket] = 0;
    queued_flit.push_back(flit);
    queued_ticket.push_back(ticket);
  endtask

  task automatic post_request(input bit write, input logic [7:0] addr, input logic [31:0] data, output int ticket);
    flit_t flit;
    flit.valid = 1;
    flit.resp = 0;
    flit.write = write;
    flit.node = node_id;
    flit.addr = addr;
    flit.data = write ? data : 32'($urandom());
    post(flit, ticket);
  endtask

  // waits for the flit to leave the node, with ok 0 when it was lost or wrong
  task automatic collect(input int ticket, output logic [31:0] data, output bit ok);
    int waited = 0;
    while (!ticket_done[ticket] && waited < RESPONSE_EDGES + 4 * queued_flit.size()) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!ticket_done[ticket]) begin
      fail("ring flit never left the node");
    end
    data = ticket_data[ticket];
    ok = ticket_ok[ticket];
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data);
    int ticket;
    bit ok;
    post_request(0, addr, '0, ticket);
    collect(ticket, data, ok);
    if (!ok) begin
      fail($sformatf("ring read of 0x%02h got no response", addr));
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    int ticket;
    bit ok;
    logic [31:0] echo;
    post_request(1, addr, data, ticket);
    collect(ticket, echo, ok);
    if (!ok) begin
      fail($sformatf("ring write of 0x%02h got no response", addr));
    end
  endtask

  function automatic flit_t foreign_flit();
    flit_t flit;
    flit.valid = 1;
    flit.resp = 1'($urandom());
    flit.write = 1'($urandom());
    flit.node = 4'($urandom());
    flit.addr = 8'($urandom_range(15, 0));
    flit.data = 32'($urandom());
    if (!flit.resp && flit.node == node_id) begin
      flit.node = node_id ^ 4'(1 << $urandom_range(3, 0));
    end
    return flit;
  endfunction

  // a flit is driven on the falling edge and taken by the node on the next rising edge
  always @(negedge ring_clk) begin
    flit_t flit;
    if (queued_flit.size() > 0) begin
      flit = queued_flit.pop_front();
      driven_ticket = queued_ticket.pop_front();
    end else begin
      driven_ticket = -1;
      if (foreign_percent > 0 && int'($urandom_range(99, 0)) < foreign_percent) begin
        flit = foreign_flit();
      end else if (quiet) begin
        flit = '0;
      end else begin
        flit = {1'b0, 46'($urandom()) ^ {14'($urandom()), 32'($urandom())}};
      end
    end
    ring_in_valid <= flit.valid;
    ring_in_resp <= flit.resp;
    ring_in_write <= flit.write;
    ring_in_node <= flit.node;
    ring_in_addr <= flit.addr;
    ring_in_data <= flit.data;
  end

  always @(negedge ring_rst_n) begin
    for (int slot = 0; slot < 4; slot++) begin
      taken_lost[slot] = 1;
    end
    scratch_model = '0;

    // a flush that the core has taken runs on while STATUS no longer shows it
    if (flush_open) begin
      flush_unknown = 1;
    end
    if (judge) begin
      #0.001;
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid did not fall as ring_rst_n was asserted");
      end
    end
  end

  always @(posedge ring_clk) begin
    int older;
    int slot;
    flit_t expected;
    flit_t seen;
    flit_t flit;
    bit known;
    bit match;
    edges++;
    if (!ring_rst_n) begin
      edges_since_release = 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release++;
    end

    // the flit taken two edges ago leaves now
    older = int'((edges - 2) & 3);
    seen = {ring_out_valid, ring_out_resp, ring_out_write, ring_out_node, ring_out_addr, ring_out_data};
    match = 0;
    if (judge) begin
      if (taken_lost[older] || !taken[older].valid) begin
        if (ring_out_valid !== 1'b0) begin
          fail($sformatf("ring_out_valid high without a flit two cycles before (%s)",
                         ring_rst_n ? "lost or empty slot" : "in ring reset"));
        end
      end else begin
        expected = taken[older];
        if (own_request(expected)) begin
          expected.resp = 1;
          if (!expected.write) begin
            expected.data = taken_expect[older];
          end
        end
        if (!taken_known[older]) begin
          seen.data = expected.data;
        end
        match = seen === expected;
        if (!match) begin
          fail($sformatf("ring flit left as %h, expected %h (data %s)", seen, expected,
                         taken_known[older] ? "checked" : "not checked"));
        end
      end
    end
    if (match && !taken[older].write && taken[older].addr == ADDR_STATUS && own_request(taken[older])
        && flush_open && edges - 2 > flush_write_edge && ring_out_data[0] === 1'b0) begin
      flush_open = 0;
      flush_clear_ns = $realtime;
    end
    if (taken_ticket[older] >= 0) begin
      ticket_done[taken_ticket[older]] = 1;
      ticket_ok[taken_ticket[older]] = match;
      ticket_data[taken_ticket[older]] = ring_out_data;
    end

    // the flit on the input now, which the node drops in reset and in the two cycles after it
    slot = int'(edges & 3);
    flit = {ring_in_valid, ring_in_resp, ring_in_write, ring_in_node, ring_in_addr, ring_in_data};
    taken[slot] = flit;
    taken_lost[slot] = !ring_rst_n || edges_since_release <= 2;
    taken_ticket[slot] = driven_ticket;
    taken_known[slot] = 1;
    taken_expect[slot] = flit.data;
    if (driven_ticket >= 0) begin
      ticket_ns[driven_ticket] = $realtime;
      ticket_edge[driven_ticket] = edges;
    end
    if (!taken_lost[slot] && own_request(flit)) begin
      if (flit.write) begin
        if (flit.addr == ADDR_SCRATCH) begin
          scratch_model = flit.data;
        end
        if (flit.addr == ADDR_CTRL && flit.data[0]) begin
          flush_writes++;
          flush_open = 1;
          flush_write_edge = edges;
        end
      end else begin
        taken_expect[slot] = known_value(flit.addr, known);
        taken_known[slot] = known;
      end
    end
    driven_ticket = -1;
  end

endmodule
