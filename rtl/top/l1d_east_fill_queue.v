// East hub fill queue

module l1d_east_fill_queue (
  input          clk,
  input          rst_n,
  input          link_up,
  input          l2_fill_valid,
  input  [7:0]   l2_fill_id,
  input  [1:0]   l2_fill_grant,
  input          l2_fill_last,
  input  [255:0] l2_fill_data,
  output [7:0]   fill_valid,
  output [4:0]   fill_set,
  output [1:0]   fill_grant,
  output         fill_last,
  output [255:0] fill_data,
  input  [7:0]   fill_ready,
  output         taken,
  output         received_last
);

  // The port register, five entries and two trunk registers hold the eight credited beats
  localparam ENTRIES = 5;
  localparam WIDTH   = 267;

  assign received_last = l2_fill_valid & link_up & l2_fill_last;

  reg  [2:0] head_q;
  reg  [2:0] tail_q;
  reg  [2:0] count_q;
  wire       pop;

  // Port register. It waits only while the queue is full and neither trunk register is
  // free, and the credits then leave the L2 nothing to send.
  reg             port_valid_q;
  reg [WIDTH-1:0] port_beat_q;

  wire push      = port_valid_q & ((count_q != ENTRIES) | pop);
  wire port_open = ~port_valid_q | push;

  always @(posedge clk) begin
    if (!rst_n || !link_up)
      port_valid_q <= 1'b0;
    else if (port_open)
      port_valid_q <= l2_fill_valid;
  end

  always @(posedge clk) begin
    if (!rst_n)
      port_beat_q <= {WIDTH{1'b0}};
    else if (port_open)
      port_beat_q <= {l2_fill_id, l2_fill_grant, l2_fill_last, l2_fill_data};
  end

  // Queue entries
  wire [WIDTH-1:0] entry_beat [0:ENTRIES-1];

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry
      reg [WIDTH-1:0] beat_q;

      always @(posedge clk) begin
        if (!rst_n)
          beat_q <= {WIDTH{1'b0}};
        else if (push && tail_q == e)
          beat_q <= port_beat_q;
      end

      assign entry_beat[e] = beat_q;
    end
  endgenerate

  // Select the head entry without reading past the five entries
  reg [WIDTH-1:0] head_beat;
  integer i;
  always @(*) begin
    head_beat = {WIDTH{1'b0}};
    for (i = 0; i < ENTRIES; i = i + 1)
      if (head_q == i[2:0])
        head_beat = entry_beat[i];
  end

  wire [2:0] head_bank = head_beat[266:264];

  wire [2:0] head_next  = (head_q == ENTRIES - 1) ? 3'd0 : head_q + 3'd1;
  wire [2:0] tail_next  = (tail_q == ENTRIES - 1) ? 3'd0 : tail_q + 3'd1;
  wire [2:0] count_next = count_q + {2'd0, push} - {2'd0, pop};

  always @(posedge clk) begin
    if (!rst_n || !link_up) begin
      head_q  <= 3'd0;
      tail_q  <= 3'd0;
      count_q <= 3'd0;
    end else begin
      if (push)
        tail_q <= tail_next;
      if (pop)
        head_q <= head_next;
      count_q <= count_next;
    end
  end

  // Two trunk registers in turn, so that the ready of a distant bank reaches only their
  // valid bits and never the enables of the beats
  reg         fill_turn_q;
  reg         send_turn_q;
  reg [7:0]   trunk0_valid_q;
  reg [7:0]   trunk1_valid_q;
  reg [263:0] trunk0_beat_q;
  reg [263:0] trunk1_beat_q;

  wire       fill_free  = fill_turn_q ? ~(|trunk1_valid_q) : ~(|trunk0_valid_q);
  wire [7:0] head_valid = 8'd1 << head_bank;

  reg [7:0]   out_valid_q;
  reg [263:0] out_beat_q;

  assign pop   = (count_q != 3'd0) & fill_free;
  assign taken = |(out_valid_q & fill_ready);

  wire load0  = pop & ~fill_turn_q;
  wire load1  = pop & fill_turn_q;
  wire taken0 = taken & ~send_turn_q;
  wire taken1 = taken & send_turn_q;

  wire [7:0] trunk0_valid_next = load0 ? head_valid : taken0 ? 8'd0 : trunk0_valid_q;
  wire [7:0] trunk1_valid_next = load1 ? head_valid : taken1 ? 8'd0 : trunk1_valid_q;
  wire       send_turn_next    = send_turn_q ^ taken;

  always @(posedge clk) begin
    if (!rst_n || !link_up) begin
      fill_turn_q    <= 1'b0;
      send_turn_q    <= 1'b0;
      trunk0_valid_q <= 8'd0;
      trunk1_valid_q <= 8'd0;
    end else begin
      fill_turn_q    <= fill_turn_q ^ pop;
      send_turn_q    <= send_turn_next;
      trunk0_valid_q <= trunk0_valid_next;
      trunk1_valid_q <= trunk1_valid_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      trunk0_beat_q <= 264'd0;
      trunk1_beat_q <= 264'd0;
    end else begin
      if (load0)
        trunk0_beat_q <= head_beat[263:0];
      if (load1)
        trunk1_beat_q <= head_beat[263:0];
    end
  end

  // Output register, a copy of the trunk register that is sent in the next cycle, so that the
  // broadcast to the banks starts at flip-flops. The ready of the banks only selects between
  // two beats decided from registers.
  wire [263:0] next0_beat = load0 ? head_beat[263:0] : trunk0_beat_q;
  wire [263:0] next1_beat = load1 ? head_beat[263:0] : trunk1_beat_q;
  wire [263:0] stay_beat  = send_turn_q ? next1_beat : next0_beat;
  wire [263:0] move_beat  = send_turn_q ? next0_beat : next1_beat;

  always @(posedge clk) begin
    if (!rst_n || !link_up)
      out_valid_q <= 8'd0;
    else
      out_valid_q <= send_turn_next ? trunk1_valid_next : trunk0_valid_next;
  end

  always @(posedge clk) begin
    if (!rst_n)
      out_beat_q <= 264'd0;
    else
      out_beat_q <= taken ? move_beat : stay_beat;
  end

  assign fill_valid = out_valid_q;
  assign fill_set   = out_beat_q[263:259];
  assign fill_grant = out_beat_q[258:257];
  assign fill_last  = out_beat_q[256];
  assign fill_data  = out_beat_q[255:0];

endmodule
