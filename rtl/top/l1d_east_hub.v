// East hub

module l1d_east_hub (
  input          clk,
  input          rst_n,
  input          banks_sweeping,
  input          mbist_active,

  output         l2_req_valid,
  output         l2_req_kind,
  output [39:0]  l2_req_addr,
  output [7:0]   l2_req_id,
  input          l2_req_credit,
  input          l2_prb_valid,
  input          l2_prb_kind,
  input  [39:0]  l2_prb_addr,
  output         l2_prb_credit,
  input          l2_fill_valid,
  input  [7:0]   l2_fill_id,
  input  [1:0]   l2_fill_grant,
  input          l2_fill_last,
  input  [255:0] l2_fill_data,
  output         l2_fill_credit,
  output         l2_wb_valid,
  output [1:0]   l2_wb_kind,
  output [39:0]  l2_wb_addr,
  output [7:0]   l2_wb_id,
  output         l2_wb_last,
  output [255:0] l2_wb_data,
  input          l2_wb_credit,
  output         l2_link_up,

  input  [7:0]   bank_miss_valid,
  output [7:0]   miss_grant_next,
  input          miss_chain_kind,
  input  [36:0]  miss_chain_addr,
  input  [7:0]   bank_wb_valid,
  input  [7:0]   bank_wb_last,
  output [7:0]   wb_grant_next,
  input  [1:0]   wb_collect_kind,
  input  [36:0]  wb_collect_addr,
  input          wb_collect_last,
  input  [255:0] wb_collect_data,
  output [7:0]   bank_prb_valid,
  output         bank_prb_kind,
  output [36:0]  bank_prb_addr,
  input  [7:0]   bank_prb_ready,
  output [7:0]   bank_fill_valid,
  output [4:0]   bank_fill_set,
  output [1:0]   bank_fill_grant,
  output         bank_fill_last,
  output [255:0] bank_fill_data,
  input  [7:0]   bank_fill_ready,

  output         lines_pending,
  output         event_fills,
  output         event_writebacks,
  output         event_probes
);

  // Link state, and MBIST registered where it arrives
  wire link_next = ~banks_sweeping;
  reg  link_up_q;
  reg  mbist_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
      mbist_q   <= 1'b0;
    end else begin
      link_up_q <= link_next;
      mbist_q   <= mbist_active;
    end
  end

  assign l2_link_up = link_up_q;

  // Requests
  wire        request_taken;
  wire [152:0] wb_held;

  l1d_east_request_arbiter u_request (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_up       (link_up_q),
    .miss_valid    (bank_miss_valid),
    .collect_kind  (miss_chain_kind),
    .collect_addr  (miss_chain_addr),
    .grant_next    (miss_grant_next),
    .request_taken (request_taken),
    .wb_held       (wb_held),
    .l2_req_valid  (l2_req_valid),
    .l2_req_kind   (l2_req_kind),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_req_credit (l2_req_credit)
  );

  // Probes
  wire        ack_valid;
  wire [39:0] ack_addr;
  wire        ack_taken;
  wire        probe_popped;
  wire        probe_received;

  l1d_east_probe_queue u_probe (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_up      (link_up_q),
    .mbist_active (mbist_q),
    .l2_prb_valid (l2_prb_valid),
    .l2_prb_kind  (l2_prb_kind),
    .l2_prb_addr  (l2_prb_addr),
    .prb_valid    (bank_prb_valid),
    .prb_kind     (bank_prb_kind),
    .prb_addr     (bank_prb_addr),
    .prb_ready    (bank_prb_ready),
    .ack_valid    (ack_valid),
    .ack_addr     (ack_addr),
    .ack_taken    (ack_taken),
    .popped       (probe_popped),
    .received     (probe_received)
  );

  l1d_east_credit_issue #(.INITIAL(4)) u_probe_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .link_up   (link_up_q),
    .link_next (link_next),
    .returned  (probe_popped),
    .credit    (l2_prb_credit)
  );

  // Fills
  wire fill_taken;
  wire fill_received_last;

  l1d_east_fill_queue u_fill (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_up       (link_up_q),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_grant (l2_fill_grant),
    .l2_fill_last  (l2_fill_last),
    .l2_fill_data  (l2_fill_data),
    .fill_valid    (bank_fill_valid),
    .fill_set      (bank_fill_set),
    .fill_grant    (bank_fill_grant),
    .fill_last     (bank_fill_last),
    .fill_data     (bank_fill_data),
    .fill_ready    (bank_fill_ready),
    .taken         (fill_taken),
    .received_last (fill_received_last)
  );

  l1d_east_credit_issue #(.INITIAL(8)) u_fill_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .link_up   (link_up_q),
    .link_next (link_next),
    .returned  (fill_taken),
    .credit    (l2_fill_credit)
  );

  // Writebacks
  wire fill_ack_sent;
  wire writeback_sent;

  l1d_east_writeback_arbiter u_writeback (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_up        (link_up_q),
    .wb_valid       (bank_wb_valid),
    .wb_last        (bank_wb_last),
    .grant_next     (wb_grant_next),
    .collect_kind   (wb_collect_kind),
    .collect_addr   (wb_collect_addr),
    .collect_last   (wb_collect_last),
    .collect_data   (wb_collect_data),
    .ack_valid      (ack_valid),
    .ack_addr       (ack_addr),
    .ack_taken      (ack_taken),
    .fill_ack_sent  (fill_ack_sent),
    .wb_held        (wb_held),
    .writeback_sent (writeback_sent),
    .l2_wb_valid    (l2_wb_valid),
    .l2_wb_kind     (l2_wb_kind),
    .l2_wb_addr     (l2_wb_addr),
    .l2_wb_id       (l2_wb_id),
    .l2_wb_last     (l2_wb_last),
    .l2_wb_data     (l2_wb_data),
    .l2_wb_credit   (l2_wb_credit)
  );

  // Count lines pending as requests taken from the banks less FillAcks sent, both a cycle
  // late. A request still waiting at a bank's miss port counts too.
  reg       taken_q;
  reg       acked_q;
  reg       miss_waiting_q;
  reg [8:0] outstanding_q;
  reg       lines_pending_q;

  always @(posedge clk) begin
    if (!rst_n || !link_up_q) begin
      taken_q         <= 1'b0;
      acked_q         <= 1'b0;
      miss_waiting_q  <= 1'b0;
      outstanding_q   <= 9'd0;
      lines_pending_q <= 1'b0;
    end else begin
      taken_q         <= request_taken;
      acked_q         <= fill_ack_sent;
      miss_waiting_q  <= |bank_miss_valid;
      outstanding_q   <= outstanding_q + {8'd0, taken_q} - {8'd0, acked_q};
      lines_pending_q <= (outstanding_q != 9'd0) | taken_q | miss_waiting_q;
    end
  end

  assign lines_pending = lines_pending_q;

  // Event pulses
  reg event_fills_q;
  reg event_writebacks_q;
  reg event_probes_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      event_fills_q      <= 1'b0;
      event_writebacks_q <= 1'b0;
      event_probes_q     <= 1'b0;
    end else begin
      event_fills_q      <= fill_received_last;
      event_writebacks_q <= writeback_sent;
      event_probes_q     <= probe_received;
    end
  end

  assign event_fills      = event_fills_q;
  assign event_writebacks = event_writebacks_q;
  assign event_probes     = event_probes_q;

endmodule
