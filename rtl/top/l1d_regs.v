// Core-domain registers

module l1d_regs (
  input             clk,
  input             rst_n,

  input             access_request,
  input      [3:0] access_index,
  input             access_write,
  input             access_write_bit,
  output            access_ack,
  output reg [31:0] access_response,

  input      [1:0] event_loads,
  input      [1:0] event_hits,
  input      [1:0] event_misses,
  input      [1:0] event_replays,
  input             event_stores,
  input             event_fills,
  input             event_writebacks,
  input             event_probes,

  input             link_up,
  input             banks_sweeping,
  input             drained,
  output reg        link_up_q,
  output reg        sweeping_q,
  output reg        drained_q,

  input      [19:0] mbist_result
);

  localparam INDEX_MBIST_RESULT = 4'd2;
  localparam INDEX_CONTROL = 4'd3;
  localparam INDEX_LOADS = 4'd4;
  localparam INDEX_LOAD_HITS = 4'd5;
  localparam INDEX_LOAD_MISSES = 4'd6;
  localparam INDEX_LOAD_REPLAYS = 4'd7;
  localparam INDEX_STORES = 4'd8;
  localparam INDEX_FILLS = 4'd9;
  localparam INDEX_WRITEBACKS = 4'd10;
  localparam INDEX_PROBES = 4'd11;

  wire        take;
  wire [5:0]  request;
  wire [3:0]  index;
  wire        write;
  wire        write_bit;
  wire        clear;
  wire [31:0] loads;
  wire [31:0] hits;
  wire [31:0] misses;
  wire [31:0] replays;
  wire [31:0] stores;
  wire [31:0] fills;
  wire [31:0] writebacks;
  wire [31:0] probes;
  reg  [31:0] read_value;

  // Register the status sources ahead of their synchronizers
  always @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
      sweeping_q <= 1'b0;
      drained_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
      sweeping_q <= banks_sweeping;
      drained_q <= drained;
    end
  end

  // Receive register accesses from the bus side
  l1d_handshake_receive #(
    .WIDTH(6)
  ) u_access_receive (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (access_request),
    .data    ({access_index, access_write, access_write_bit}),
    .hold    (1'b0),
    .take    (take),
    .data_out(request),
    .ack     (access_ack)
  );

  assign index = request[5:2];
  assign write = request[1];
  assign write_bit = request[0];
  assign clear = take && write && write_bit && (index == INDEX_CONTROL);

  l1d_event_counters u_counters (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .event_loads     (event_loads),
    .event_hits      (event_hits),
    .event_misses    (event_misses),
    .event_replays   (event_replays),
    .event_stores    (event_stores),
    .event_fills     (event_fills),
    .event_writebacks(event_writebacks),
    .event_probes    (event_probes),
    .loads           (loads),
    .hits            (hits),
    .misses          (misses),
    .replays         (replays),
    .stores          (stores),
    .fills           (fills),
    .writebacks      (writebacks),
    .probes          (probes)
  );

  // Select the register read
  always @(*) begin
    case (index)
      INDEX_MBIST_RESULT: read_value = {12'd0, mbist_result};
      INDEX_LOADS: read_value = loads;
      INDEX_LOAD_HITS: read_value = hits;
      INDEX_LOAD_MISSES: read_value = misses;
      INDEX_LOAD_REPLAYS: read_value = replays;
      INDEX_STORES: read_value = stores;
      INDEX_FILLS: read_value = fills;
      INDEX_WRITEBACKS: read_value = writebacks;
      INDEX_PROBES: read_value = probes;
      default: read_value = 32'd0;
    endcase
  end

  // Hold the response while the acknowledge is high
  always @(posedge clk) begin
    if (!rst_n) begin
      access_response <= 32'd0;
    end else if (take) begin
      access_response <= write ? 32'd0 : read_value;
    end
  end

endmodule
