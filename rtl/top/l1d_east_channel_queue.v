// East hub output queue for a credited L2 channel

module l1d_east_channel_queue #(
  parameter STAGE_WIDTH = 1,
  parameter WIDTH       = 1
) (
  input                    clk,
  input                    rst_n,
  input                    link_up,
  input                    take,
  input                    granted,
  input  [STAGE_WIDTH-1:0] take_data,
  output                   stage_valid,
  output [STAGE_WIDTH-1:0] stage_data,
  input  [WIDTH-1:0]       stage_beat,
  output                   room,
  input                    hold,
  input                    l2_credit,
  output                   out_valid,
  output [WIDTH-1:0]       out_data,
  output [1:0]             held_valid,
  output [WIDTH-1:0]       tail_data
);

  reg             credit_in_q;
  reg [3:0]       credit_count_q;
  reg             stage_valid_q;
  reg             head_valid_q;
  reg             tail_valid_q;
  reg [STAGE_WIDTH-1:0] stage_data_q;
  reg [WIDTH-1:0] head_data_q;
  reg [WIDTH-1:0] tail_data_q;

  wire send = head_valid_q & ~hold & (credit_count_q != 4'd0);

  // Count the L2's credits, and drop them while the link is down
  always @(posedge clk) begin
    if (!rst_n || !link_up) begin
      credit_in_q    <= 1'b0;
      credit_count_q <= 4'd0;
    end else begin
      credit_in_q    <= l2_credit;
      credit_count_q <= credit_count_q + {3'd0, credit_in_q} - {3'd0, send};
    end
  end

  // Stage register for the beat taken from a bank. It loads from the collected bus without
  // any decision of this cycle, and moves on when the queue behind it has room.
  wire [1:0] queued    = {1'b0, head_valid_q} + {1'b0, tail_valid_q};
  wire       advance   = stage_valid_q & ((queued < 2'd2) | send);
  wire       stage_open = ~stage_valid_q | advance;

  always @(posedge clk) begin
    if (!rst_n || !link_up)
      stage_valid_q <= 1'b0;
    else if (stage_open)
      stage_valid_q <= take;
  end

  always @(posedge clk) begin
    if (!rst_n)
      stage_data_q <= {STAGE_WIDTH{1'b0}};
    else if (stage_open)
      stage_data_q <= take_data;
  end

  // Two queued beats, the head driving the port
  always @(posedge clk) begin
    if (!rst_n || !link_up) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else if (send) begin
      head_valid_q <= tail_valid_q | advance;
      tail_valid_q <= tail_valid_q & advance;
    end else if (advance) begin
      head_valid_q <= 1'b1;
      tail_valid_q <= head_valid_q;
    end
  end

  wire load_head = send ? (tail_valid_q | advance) : (advance & ~head_valid_q);
  wire load_tail = send ? (tail_valid_q & advance) : (advance & head_valid_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      head_data_q <= {WIDTH{1'b0}};
      tail_data_q <= {WIDTH{1'b0}};
    end else begin
      if (load_head)
        head_data_q <= (send & tail_valid_q) ? tail_data_q : stage_beat;
      if (load_tail)
        tail_data_q <= stage_beat;
    end
  end

  // Grant another transfer only if the stage and queue can hold it after the next edge. The
  // grant of this cycle stands in for the take, so that no bank input reaches the next grant.
  wire [2:0] held_next = {1'b0, queued} + {2'd0, stage_valid_q} + {2'd0, granted} - {2'd0, send};
  assign room = (held_next < 3'd3);

  assign stage_valid = stage_valid_q;
  assign stage_data  = stage_data_q;
  assign out_valid   = send;
  assign out_data    = head_data_q;
  assign held_valid  = {tail_valid_q, head_valid_q};
  assign tail_data   = tail_data_q;

endmodule
