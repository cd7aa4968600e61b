// East hub credit return to the L2

module l1d_east_credit_issue #(
  parameter INITIAL = 4
) (
  input  clk,
  input  rst_n,
  input  link_up,
  input  link_next,
  input  returned,
  output credit
);

  reg       link_before_q;
  reg [3:0] owed_q;
  reg       credit_q;

  // Owe the initial credits when the link rises, then one for every beat taken out
  wire       rise  = link_up & ~link_before_q;
  wire       issue = link_up & (rise | (owed_q != 4'd0));
  wire [3:0] owed_next = rise ? INITIAL[3:0] - 4'd1 + {3'd0, returned} :
                                owed_q + {3'd0, returned} - {3'd0, issue};

  always @(posedge clk) begin
    if (!rst_n || !link_up) begin
      link_before_q <= 1'b0;
      owed_q        <= 4'd0;
    end else begin
      link_before_q <= 1'b1;
      owed_q        <= owed_next;
    end
  end

  // Send no credit in a cycle with the link down
  always @(posedge clk) begin
    if (!rst_n || !link_next)
      credit_q <= 1'b0;
    else
      credit_q <= issue;
  end

  assign credit = credit_q;

endmodule
