// Writeback buffer and writeback channel

module l1d_bank_writeback (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         dm_load,
  input  wire [1:0]   dm_load_kind,
  input  wire [36:0]  dm_load_addr,
  input  wire [1:0]   dm_load_way,
  output wire         dm_valid,
  output wire [36:0]  dm_addr,
  output wire         dm_blocking,
  input  wire         merge_active,
  output wire         read_active,
  output wire [1:0]   read_way,
  output wire [7:0]   read_addr,
  input  wire [255:0] data_rdata,
  input  wire         fa_load,
  input  wire [36:0]  fa_addr_in,
  output reg          fa_valid,
  output wire         fillack_busy,
  input  wire [4:0]   fa_query_set,
  output wire         fa_query_busy,
  input  wire         pa_req,
  input  wire [36:0]  pa_addr,
  output wire         pa_take,
  output wire         done_event,
  input  wire         wb_ready,
  output reg          wb_valid,
  output reg  [1:0]   wb_kind,
  output reg  [36:0]  wb_addr,
  output reg          wb_last,
  output reg  [255:0] wb_data
);

  localparam IDLE  = 3'd0;
  localparam PEND  = 3'd1;
  localparam READ  = 3'd2;
  localparam CAPT  = 3'd3;
  localparam SEND0 = 3'd4;
  localparam SEND1 = 3'd5;

  localparam KIND_PRBACK  = 2'd1;
  localparam KIND_FILLACK = 2'd3;

  reg [2:0]   state;
  reg [1:0]   kind;
  reg [36:0]  addr;
  reg [1:0]   way;
  reg [2:0]   count;
  reg         capture;
  reg [2:0]   capture_word;
  reg [36:0]  fa_addr;
  reg [255:0] beat1;
  integer     i;

  wire        idle_or_pend;
  wire        out_free;
  wire        send_fillack;
  wire        send_prback;
  wire        read_start;
  wire [63:0] read_word;

  assign dm_valid = (state != IDLE);
  assign dm_addr = addr;
  assign dm_blocking = (state == PEND) || (state == READ) || (state == CAPT);
  assign read_active = (state == READ);
  assign read_way = way;
  assign read_addr = {addr[4:0], count};
  assign read_word = data_rdata[64*way +: 64];
  assign fillack_busy = fa_valid || (wb_valid && wb_kind == KIND_FILLACK);

  // A new request for a set waits until the set's FillAck has left
  assign fa_query_busy = (fa_valid && (fa_addr[4:0] == fa_query_set)) ||
                         (wb_valid && (wb_kind == KIND_FILLACK) && (wb_addr[4:0] == fa_query_set));

  // Messages without data go first, then the buffered line
  assign idle_or_pend = (state == IDLE) || (state == PEND);
  assign out_free = idle_or_pend && (!wb_valid || (wb_ready && wb_last));
  assign send_fillack = out_free && fa_valid;
  assign send_prback = out_free && !fa_valid && pa_req;
  assign pa_take = send_prback;
  assign read_start = out_free && (state == PEND) && !fa_valid && !pa_req && !merge_active;
  assign done_event = (state == SEND1) && wb_ready;

  // Step the data message through read-out and its two beats
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      kind <= 2'd0;
      addr <= 37'd0;
      way <= 2'd0;
      count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (dm_load) begin
            state <= PEND;
            kind <= dm_load_kind;
            addr <= dm_load_addr;
            way <= dm_load_way;
          end
        end
        PEND: begin
          if (read_start) begin
            state <= READ;
            count <= 3'd0;
          end
        end
        READ: begin
          count <= count + 3'd1;
          if (count == 3'd7)
            state <= CAPT;
        end
        CAPT: begin
          state <= SEND0;
        end
        SEND0: begin
          if (wb_ready)
            state <= SEND1;
        end
        default: begin
          if (wb_ready)
            state <= IDLE;
        end
      endcase
    end
  end

  // Capture each word one cycle after its read
  always @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      capture_word <= 3'd0;
    end else begin
      capture <= (state == READ);
      capture_word <= count;
    end
  end

  // Write words under constant indices. A variable part-select on the left becomes a shift
  // by a negative amount in the synthesized netlist, which the simulator puts at word 0.
  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1)
      if (capture && (capture_word == 4 + i))
        beat1[64*i +: 64] <= read_word;
  end

  // Hold one FillAck until the channel takes it
  always @(posedge clk) begin
    if (!rst_n) begin
      fa_valid <= 1'b0;
      fa_addr <= 37'd0;
    end else if (fa_load) begin
      fa_valid <= 1'b1;
      fa_addr <= fa_addr_in;
    end else if (send_fillack) begin
      fa_valid <= 1'b0;
    end
  end

  // Drive the channel registers
  always @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_kind <= 2'd0;
      wb_addr <= 37'd0;
      wb_last <= 1'b0;
      wb_data <= 256'd0;
    end else begin
      if (send_fillack || send_prback) begin
        wb_valid <= 1'b1;
        wb_kind <= send_fillack ? KIND_FILLACK : KIND_PRBACK;
        wb_addr <= send_fillack ? fa_addr : pa_addr;
        wb_last <= 1'b1;
        wb_data <= 256'd0;
      end else if (state == CAPT) begin
        wb_valid <= 1'b1;
        wb_kind <= kind;
        wb_addr <= addr;
        wb_last <= 1'b0;
      end else if (state == SEND0 && wb_ready) begin
        wb_data <= beat1;
        wb_last <= 1'b1;
      end else if (wb_valid && wb_ready && wb_last) begin
        wb_valid <= 1'b0;
      end
      for (i = 0; i < 4; i = i + 1)
        if (capture && (capture_word == i))
          wb_data[64*i +: 64] <= read_word;
    end
  end

endmodule
