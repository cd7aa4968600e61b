// Handshake receiver

module l1d_handshake_receive #(
  parameter WIDTH = 1
) (
  input                  clk,
  input                  rst_n,
  input                  request,
  input      [WIDTH-1:0] data,
  input                  hold,
  output                 take,
  output reg [WIDTH-1:0] data_out,
  output reg             ack
);

  localparam IDLE = 2'd0;
  localparam CHECK = 2'd1;
  localparam ACKED = 2'd2;

  wire       request_sync;
  reg  [1:0] state;
  reg  [1:0] check_count;

  l1d_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // The sender clears its request and its data on its own reset at the same
  // edge. Data taken at that moment is dropped by requiring the request to
  // stay high for three more samples, the synchronizer's depth plus one.
  assign take = (state == CHECK) && request_sync && (check_count == 2'd2) && !hold;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      check_count <= 2'd0;
      data_out <= {WIDTH{1'b0}};
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            data_out <= data;
            check_count <= 2'd0;
            state <= CHECK;
          end
        end
        CHECK: begin
          if (!request_sync) begin
            state <= IDLE;
          end else if (take) begin
            ack <= 1'b1;
            state <= ACKED;
          end else if (check_count != 2'd2) begin
            check_count <= check_count + 2'd1;
          end
        end
        default: begin
          if (!request_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
