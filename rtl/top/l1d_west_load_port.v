// West hub load port

module l1d_west_load_port (
  input         clk,
  input         rst_n,
  input         accept_enable,
  input         core_valid,
  input  [45:3] core_addr,
  output        core_ready,
  output        request_valid,
  output [42:0] request_word,
  input         skip,
  input         hazard,
  output [7:0]  bank_valid,
  input         return_valid,
  input  [1:0]  return_status,
  input  [63:0] return_data,
  output        resp_valid,
  output [1:0]  resp_status,
  output [63:0] resp_data,
  output [7:0]  resp_id
);

  localparam [1:0] STATUS_HIT    = 2'd0;
  localparam [1:0] STATUS_MISS   = 2'd1;
  localparam [1:0] STATUS_REPLAY = 2'd2;

  reg        ready_q;
  reg        valid_q;
  reg [42:0] word_q;

  // Take the load into the input register. The address loads in every cycle, because
  // the valid bit qualifies it and the port leaves little time for an enable.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
      word_q  <= 43'd0;
    end else begin
      ready_q <= accept_enable;
      valid_q <= core_valid & ready_q;
      word_q  <= core_addr;
    end
  end

  assign core_ready    = ready_q;
  assign request_valid = valid_q;
  assign request_word  = word_q;

  wire [2:0] bank = word_q[5:3];
  wire [4:0] set  = word_q[10:6];

  // Decode the bank unless the hub answers the load itself
  assign bank_valid = (valid_q & ~skip) ? (8'd1 << bank) : 8'd0;

  // Track the load to its return edge
  reg [3:0]  line_valid;
  reg [3:0]  line_replay;
  reg [31:0] line_id;

  always @(posedge clk) begin
    if (!rst_n) begin
      line_valid  <= 4'd0;
      line_replay <= 4'd0;
      line_id     <= 32'd0;
    end else begin
      line_valid  <= {line_valid[2:0], valid_q};
      line_replay <= {line_replay[2:0], valid_q & (skip | hazard)};
      line_id     <= {line_id[23:0], valid_q ? {bank, set} : 8'd0};
    end
  end

  wire       last_valid  = line_valid[3];
  wire       last_replay = line_replay[3] | ~return_valid;
  wire [7:0] last_id     = line_id[31:24];
  wire       return_hit  = last_valid & ~last_replay & (return_status == STATUS_HIT);
  wire       return_miss = last_valid & ~last_replay & (return_status == STATUS_MISS);

  reg        resp_valid_q;
  reg [1:0]  resp_status_q;
  reg [63:0] resp_data_q;
  reg [7:0]  resp_id_q;

  // Register the response for the core
  always @(posedge clk) begin
    if (!rst_n) begin
      resp_valid_q  <= 1'b0;
      resp_status_q <= STATUS_HIT;
      resp_data_q   <= 64'd0;
      resp_id_q     <= 8'd0;
    end else begin
      resp_valid_q  <= last_valid;
      resp_status_q <= !last_valid  ? STATUS_HIT :
                       last_replay  ? STATUS_REPLAY :
                                      return_status;
      resp_data_q   <= return_hit  ? return_data : 64'd0;
      resp_id_q     <= return_miss ? last_id : 8'd0;
    end
  end

  assign resp_valid  = resp_valid_q;
  assign resp_status = resp_status_q;
  assign resp_data   = resp_data_q;
  assign resp_id     = resp_id_q;

endmodule
