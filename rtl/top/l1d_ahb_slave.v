// AHB-Lite register slave

module l1d_ahb_slave (
  input             hclk,
  input             hresetn,

  input             ahb_hsel,
  input      [11:0] ahb_haddr,
  input      [1:0] ahb_htrans,
  input             ahb_hwrite,
  input      [2:0] ahb_hsize,
  input      [31:0] ahb_hwdata,
  input             ahb_hready,
  output            ahb_hreadyout,
  output            ahb_hresp,
  output reg [31:0] ahb_hrdata,

  output reg        access_request,
  output reg [3:0] access_index,
  output reg        access_write,
  output reg        access_write_bit,
  input             access_ack,
  input      [31:0] access_response,

  input             core_rst_n,
  input             link_up,
  input             banks_sweeping,
  input             mbist_running,
  input             mbist_done,
  input             mbist_fail,
  input             mbist_refused,
  input             drained
);

  localparam [31:0] ID_VALUE = 32'h4C314401;

  localparam [3:0] INDEX_ID = 4'd0;
  localparam [3:0] INDEX_STATUS = 4'd1;
  localparam [3:0] INDEX_LAST = 4'd11;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] ERROR_FIRST = 3'd1;
  localparam [2:0] ERROR_SECOND = 3'd2;
  localparam [2:0] CORE_START = 3'd3;
  localparam [2:0] CORE_WAIT = 3'd4;
  localparam [2:0] CORE_CHECK = 3'd5;

  // Cycles without an acknowledge before the first request after hresetn
  localparam [2:0] SETTLE_CYCLES = 3'd3;

  wire [7:0]  status_sync;
  wire        access_ack_sync;
  wire        core_down;
  wire        transfer;
  wire [3:0]  index;
  wire        mapped;
  wire        settled;
  wire [31:0] status_value;
  reg  [2:0]  state;
  reg  [2:0]  next_state;
  reg  [1:0]  check_count;
  reg  [2:0]  settle_count;
  reg         hreadyout_q;
  reg         hresp_q;
  wire        unused_bits;

  // Only CONTROL bit 0 is writable, and IDLE and BUSY are told apart by bit 1
  assign unused_bits = &{1'b0, ahb_htrans[0], ahb_hwdata[31:1]};

  // Synchronize every status bit on its own
  l1d_sync #(
    .WIDTH(8)
  ) u_status_sync (
    .clk(hclk),
    .d  ({drained, mbist_refused, mbist_fail, mbist_done, mbist_running, banks_sweeping, core_rst_n, link_up}),
    .q  (status_sync)
  );

  assign status_value = {24'd0, status_sync[7:2], !status_sync[1], status_sync[0]};

  // Core registers answer ERROR from reset until the link is up again
  assign core_down = !status_sync[1] || !status_sync[0];

  l1d_sync u_access_ack_sync (
    .clk(hclk),
    .d  (access_ack),
    .q  (access_ack_sync)
  );

  // Decode the address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign index = ahb_haddr[5:2];
  assign mapped = (ahb_haddr[11:6] == 6'd0) && (ahb_haddr[1:0] == 2'd0) && (index <= INDEX_LAST) && (ahb_hsize == 3'b010);

  // A request dropped by hresetn can still be acknowledged for a few cycles
  // after the reset ends. Wait until the acknowledge has stayed low long
  // enough before the first request.
  assign settled = (settle_count == SETTLE_CYCLES);

  always @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= access_ack_sync ? 3'd0 : settle_count + 3'd1;
    end
  end

  // Step the transfer
  always @(*) begin
    next_state = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        next_state = IDLE;
        if (transfer) begin
          if (!mapped) begin
            next_state = ERROR_FIRST;
          end else if (index != INDEX_ID && index != INDEX_STATUS) begin
            next_state = core_down ? ERROR_FIRST : CORE_START;
          end
        end
      end
      ERROR_FIRST: next_state = ERROR_SECOND;
      CORE_START: begin
        if (core_down) begin
          next_state = ERROR_FIRST;
        end else if (settled && !access_ack_sync) begin
          next_state = CORE_WAIT;
        end
      end
      CORE_WAIT: begin
        if (core_down) begin
          next_state = ERROR_FIRST;
        end else if (access_ack_sync) begin
          next_state = CORE_CHECK;
        end
      end
      CORE_CHECK: begin
        if (core_down) begin
          next_state = ERROR_FIRST;
        end else if (check_count == 2'd2) begin
          next_state = IDLE;
        end
      end
      default: next_state = IDLE;
    endcase
  end

  // Hold the response open until a core reset that began before the data
  // was taken has passed the status synchronizer, so that such an access
  // ends in ERROR rather than with data cleared under it.
  always @(posedge hclk) begin
    if (!hresetn) begin
      check_count <= 2'd0;
    end else if (state == CORE_CHECK) begin
      check_count <= check_count + 2'd1;
    end else begin
      check_count <= 2'd0;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      state <= next_state;
      hreadyout_q <= (next_state == IDLE) || (next_state == ERROR_SECOND);
      hresp_q <= (next_state == ERROR_FIRST) || (next_state == ERROR_SECOND);
    end
  end

  // Release the bus as soon as hresetn is asserted, ahead of the first edge
  assign ahb_hreadyout = hreadyout_q || !hresetn;
  assign ahb_hresp = hresp_q && hresetn;

  // Return read data
  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if ((state == IDLE || state == ERROR_SECOND) && transfer) begin
      ahb_hrdata <= (index == INDEX_ID) ? ID_VALUE : (index == INDEX_STATUS) ? status_value : 32'd0;
    end else if (state == CORE_WAIT && access_ack_sync) begin
      ahb_hrdata <= access_response;
    end
  end

  // Request the core-domain access
  always @(posedge hclk) begin
    if (!hresetn) begin
      access_request <= 1'b0;
      access_index <= 4'd0;
      access_write <= 1'b0;
      access_write_bit <= 1'b0;
    end else begin
      if ((state == IDLE || state == ERROR_SECOND) && transfer) begin
        access_index <= index;
        access_write <= ahb_hwrite;
      end
      if (state == CORE_START && next_state == CORE_WAIT) begin
        access_request <= 1'b1;
        access_write_bit <= ahb_hwdata[0];
      end else if (state == CORE_WAIT && next_state != CORE_WAIT) begin
        access_request <= 1'b0;
      end
    end
  end

endmodule
