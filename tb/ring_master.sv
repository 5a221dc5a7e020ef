`timescale 1ns/1ps

// Rest of the register ring: sends requests, checks what the node passes and answers
module ring_master
  import sra_pkg::*;
  import sra_tlp_pkg::*;
  import sra_ref_pkg::*;
(
  input  logic              rclk,
  input  logic              rrst_n,
  input  logic [3:0]        node_id,
  output logic [RING_W-1:0] ring_in_data,
  output logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_out_data,
  input  logic              ring_out_valid
);

  localparam realtime TIMEOUT_NS = 6000.0;

  // Knobs and results
  int background_pct = 0;
  bit probe_busy = 0;
  int unsigned probes = 0;
  int unsigned accesses = 0;
  int unsigned resends = 0;
  int unsigned events = 0;
  int unsigned events_port_low = 0;
  int unsigned passed = 0;

  // The one access in progress
  bit req_pending = 0;
  bit req_sent = 0;
  bit req_done = 0;
  bit req_write;
  bit [9:0] req_addr;
  bit [31:0] req_wdata;
  bit [31:0] req_rdata;
  int resend_wait = 0;
  bit abandoned_valid = 0;
  bit [9:0] abandoned_addr;

  // What went in one and two cycles ago, because the node shows a flit one cycle after it takes it
  bit prev_valid = 0;
  bit [RING_W-1:0] prev_data;
  bit sent_valid = 0;
  bit [RING_W-1:0] sent_data;
  bit prev_probe = 0;
  bit sent_probe = 0;
  bit sent_own = 0;
  int up_cycles = 0;
  bit in_reset = 0;

  // The node's ring logic enters reset on the third rclk edge after rrst_n falls
  bit [1:0] node_sample = '0;
  bit node_in_reset = 1;

  // Flit put on ring_in while the master is in reset, for the test-mode checks
  bit hold_valid = 0;
  bit [RING_W-1:0] hold_data = '0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
  end

  function automatic bit to_node(bit [RING_W-1:0] f);
    return (f[47:46] == RING_READ || f[47:46] == RING_WRITE) && f[45:42] == node_id;
  endfunction

  function automatic void take_event(realtime now);
    events++;
    if ($test$plusargs("trace"))
      $display("%0.3f ns: ring event %0d entry %0d", now, ring_out_data[41:32], ring_out_data[5:0]);
    model.ring_event(ring_out_data[41:32], ring_out_data[31:0], now);
  endfunction

  function automatic bit [RING_W-1:0] background_flit();
    bit [RING_W-1:0] f;
    f = {$urandom, $urandom};
    if (f[45:42] == node_id)
      f[45:42] = 4'(node_id + 1 + $urandom_range(13));
    return f;
  endfunction

  always @(posedge rclk) begin
    realtime now;
    bit expect_pass;
    now = $realtime;

    if (!rrst_n) begin
      // The node runs until its logic enters reset, so an event may still leave after rrst_n falls
      if (!node_in_reset && ring_out_valid === 1'b1 && ring_out_data[47:46] == RING_EVENT &&
          ring_out_data[45:42] == node_id) begin
        events_port_low++;
        take_event(now);
      end
      in_reset = 1;
      up_cycles = 0;
      if (req_pending) begin
        abandoned_valid = 1;
        abandoned_addr = req_addr;
        req_pending = 0;
      end
      prev_valid = 0;
      sent_valid = 0;
      sent_probe = 0;
      prev_probe = 0;
      sent_own = 0;
      ring_in_valid <= hold_valid;
      if (hold_valid)
        ring_in_data <= hold_data;
    end else begin
      in_reset = 0;
      up_cycles++;

      // What came out of the node
      expect_pass = prev_valid && !to_node(prev_data);
      if (prev_valid && prev_probe) begin
        // a request to the node while it is busy comes back unchanged
        if (!ring_out_valid || ring_out_data != prev_data)
          fail(now, $sformatf("request %h to the busy node not passed on (out valid %0d data %h)", prev_data,
                              ring_out_valid, ring_out_data));
        else
          probes++;
      end else if (expect_pass) begin
        if (!ring_out_valid || ring_out_data != prev_data)
          fail(now, $sformatf("ring flit %h not passed on (out valid %0d data %h)", prev_data,
                              ring_out_valid, ring_out_data));
        else
          passed++;
      end else if (ring_out_valid) begin
        bit [1:0] kind;
        kind = ring_out_data[47:46];
        if (prev_valid && ring_out_data == prev_data && to_node(prev_data)) begin
          // a busy node passes our request on, and it goes again later
          if (req_pending && req_sent && prev_data[41:32] == req_addr) begin
            req_sent = 0;
            resend_wait = 3;
            resends++;
          end
        end else if (ring_out_data[45:42] != node_id || kind == RING_READ || kind == RING_WRITE) begin
          fail(now, $sformatf("ring flit %h from nowhere", ring_out_data));
        end else if (kind == RING_EVENT) begin
          take_event(now);
        end else if (req_pending && req_sent && ring_out_data[41:32] == req_addr) begin
          if (req_write && ring_out_data[31:0] != req_wdata)
            fail(now, $sformatf("write response data %h for %h", ring_out_data[31:0], req_wdata));
          req_rdata = ring_out_data[31:0];
          req_done = 1;
          req_pending = 0;
        end else begin
          fail(now, $sformatf("ring response %h with no request%s", ring_out_data,
                              abandoned_valid && ring_out_data[41:32] == abandoned_addr ?
                              " (to the access abandoned by rrst_n)" : ""));
        end
      end

      // What goes in next
      prev_valid = sent_valid;
      prev_data = sent_data;
      prev_probe = sent_probe;
      sent_probe = 0;
      if (resend_wait > 0)
        resend_wait--;
      if (req_pending && !req_sent && resend_wait == 0 && up_cycles >= 2) begin
        ring_in_data <= {req_write ? RING_WRITE : RING_READ, node_id, req_addr, req_write ? req_wdata : 32'h0};
        ring_in_valid <= 1;
        sent_data = {req_write ? RING_WRITE : RING_READ, node_id, req_addr, req_write ? req_wdata : 32'h0};
        sent_valid = 1;
        req_sent = 1;
        sent_own = 1;
      end else if (sent_own && probe_busy) begin
        sent_own = 0;
        sent_data = {RING_READ, node_id, 10'h3FF, 32'h0};
        ring_in_data <= sent_data;
        ring_in_valid <= 1;
        sent_valid = 1;
        sent_probe = 1;
      end else if (up_cycles >= 2 && $urandom_range(99) < background_pct) begin
        bit [RING_W-1:0] f;
        sent_own = 0;
        f = background_flit();
        ring_in_data <= f;
        ring_in_valid <= 1;
        sent_data = f;
        sent_valid = 1;
      end else begin
        sent_own = 0;
        ring_in_valid <= 0;
        sent_valid = 0;
      end
    end

    if (!node_sample[1] && !node_in_reset)
      model.rrst_assert(now);
    node_in_reset = !node_sample[1];
    node_sample = {node_sample[0], rrst_n};
  end

  // One register access, with a write also recorded in the model
  task automatic access(bit write, bit [9:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                        output bit ok);
    realtime deadline;
    while (req_pending)
      @(posedge rclk);
    req_write = write;
    req_addr = addr;
    req_wdata = wdata;
    req_done = 0;
    req_sent = 0;
    req_pending = 1;
    deadline = $realtime + TIMEOUT_NS;
    while (req_pending && $realtime < deadline)
      @(posedge rclk);
    ok = req_done;
    rdata = req_rdata;
    accesses++;
    if (!ok && req_pending) begin
      req_pending = 0;
      fail($realtime, $sformatf("no ring response to %s of register %03h", write ? "write" : "read", addr));
    end
    if (ok && write)
      model.reg_written(addr, wdata);
  endtask

  task automatic write(bit [9:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit ok;
    access(1, addr, data, unused, ok);
  endtask

  task automatic read(bit [9:0] addr, output bit [31:0] data);
    bit ok;
    access(0, addr, 0, data, ok);
  endtask

  // Read a register and compare it with the model
  task automatic check(bit [9:0] addr);
    bit [31:0] data;
    bit [31:0] low;
    bit [31:0] high;
    bit ok;
    access(0, addr, 0, data, ok);
    if (!ok)
      return;
    model.register_range(addr, low, high);
    if (data < low || data > high)
      fail($realtime, $sformatf("register %03h reads %0d, expected %0d..%0d", addr, data, low, high));
  endtask

endmodule
