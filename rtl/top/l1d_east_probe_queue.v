// East hub probe queue

module l1d_east_probe_queue (
  input         clk,
  input         rst_n,
  input         link_up,
  input         mbist_active,
  input         l2_prb_valid,
  input         l2_prb_kind,
  input  [39:0] l2_prb_addr,
  output [7:0]  prb_valid,
  output        prb_kind,
  output [36:0] prb_addr,
  input  [7:0]  prb_ready,
  output        ack_valid,
  output [39:0] ack_addr,
  input         ack_taken,
  output        popped,
  output        received
);

  localparam ENTRIES = 4;

  reg        in_valid_q;
  reg        in_kind_q;
  reg [39:0] in_addr_q;

  // Register the probe at the port, ignoring it while the link is down
  always @(posedge clk) begin
    if (!rst_n || !link_up)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= l2_prb_valid;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_kind_q <= 1'b0;
      in_addr_q <= 40'd0;
    end else begin
      in_kind_q <= l2_prb_kind;
      in_addr_q <= l2_prb_addr;
    end
  end

  assign received = in_valid_q;

  // Queue, one entry for each probe credit
  reg [1:0]          head_q;
  reg [1:0]          tail_q;
  wire [ENTRIES-1:0] entry_valid;
  wire [40:0]        entry_probe [0:ENTRIES-1];

  wire        head_valid = entry_valid[head_q];
  wire [40:0] head_entry = entry_probe[head_q];
  wire [2:0]  head_bank  = head_entry[2:0];

  reg  [7:0]  trunk_valid_q;
  reg         trunk_kind_q;
  reg  [36:0] trunk_addr_q;

  wire trunk_free = ~(|trunk_valid_q) | (|(trunk_valid_q & prb_ready));
  wire to_bank    = head_valid & ~mbist_active & trunk_free;
  wire pop        = to_bank | ack_taken;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry
      reg        valid_q;
      reg [40:0] probe_q;

      always @(posedge clk) begin
        if (!rst_n || !link_up)
          valid_q <= 1'b0;
        else if (in_valid_q && tail_q == e)
          valid_q <= 1'b1;
        else if (pop && head_q == e)
          valid_q <= 1'b0;
      end

      always @(posedge clk) begin
        if (!rst_n)
          probe_q <= 41'd0;
        else if (in_valid_q && tail_q == e)
          probe_q <= {in_kind_q, in_addr_q};
      end

      assign entry_valid[e] = valid_q;
      assign entry_probe[e] = probe_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || !link_up) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
    end else begin
      tail_q <= tail_q + {1'b0, in_valid_q};
      head_q <= head_q + {1'b0, pop};
    end
  end

  // Trunk register to the bank chosen by the address bank bits
  always @(posedge clk) begin
    if (!rst_n || !link_up)
      trunk_valid_q <= 8'd0;
    else if (trunk_free)
      trunk_valid_q <= to_bank ? (8'd1 << head_bank) : 8'd0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      trunk_kind_q <= 1'b0;
      trunk_addr_q <= 37'd0;
    end else if (to_bank) begin
      trunk_kind_q <= head_entry[40];
      trunk_addr_q <= head_entry[39:3];
    end
  end

  assign prb_valid = trunk_valid_q;
  assign prb_kind  = trunk_kind_q;
  assign prb_addr  = trunk_addr_q;

  // While MBIST runs the hub answers the head probe with PrbAck
  assign ack_valid = head_valid & mbist_active;
  assign ack_addr  = head_entry[39:0];

  assign popped = pop;

endmodule
