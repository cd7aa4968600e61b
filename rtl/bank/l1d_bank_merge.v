// Fill merge under the byte mask

module l1d_bank_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         load_valid,
  input  wire         load_slot,
  input  wire [4:0]   load_set,
  input  wire [1:0]   load_way,
  input  wire [31:0]  load_tag,
  input  wire         load_kind,
  input  wire         load_upgrade,
  input  wire [1:0]   load_grant,
  output reg          next_valid,
  output wire [4:0]   next_set,
  input  wire         start_ok,
  output reg          active,
  output wire [1:0]   way,
  output wire [4:0]   set,
  output wire [2:0]   word,
  output wire         write_phase,
  output wire         clear_valid,
  output wire         slot,
  input  wire [63:0]  fill_word,
  input  wire [255:0] data_rdata,
  input  wire [31:0]  valid_rdata,
  output wire [63:0]  write_data,
  output wire         release_valid,
  output wire         release_slot,
  output reg          end_valid,
  output reg  [4:0]   end_set,
  output reg  [1:0]   end_way,
  output reg  [34:0]  end_tagword,
  output reg  [36:0]  end_mrword,
  output reg          end_upgrade,
  output wire [36:0]  end_addr,
  input  wire         end_go
);

  localparam STATE_S = 3'd1;
  localparam STATE_E = 3'd2;
  localparam STATE_M = 3'd3;
  localparam STATE_P = 3'd4;
  localparam GRANT_S = 2'd1;

  reg        next_slot;
  reg [4:0]  next_set_q;
  reg [1:0]  next_way;
  reg [31:0] next_tag;
  reg        next_stored;
  reg [1:0]  next_grant;

  reg        cur_slot;
  reg [4:0]  cur_set;
  reg [1:0]  cur_way;
  reg [31:0] cur_tag;
  reg        cur_stored;
  reg [1:0]  cur_grant;
  reg [3:0]  count;

  wire       last;
  wire       end_free;
  wire       finish;
  wire       start;
  wire       keep_pending;
  wire [7:0] vbyte;
  wire [63:0] keep_mask;
  wire [63:0] old_word;
  genvar     b;

  assign next_set = next_set_q;
  assign last = (count == 4'd15);
  assign end_free = !end_valid || end_go;
  assign finish = active && last && end_free;
  assign start = next_valid && start_ok && (!active || finish);

  assign way = cur_way;
  assign set = cur_set;
  assign word = count[3:1];
  assign write_phase = count[0];
  assign slot = cur_slot;
  assign release_valid = finish;
  assign release_slot = cur_slot;

  // An S grant to a line with stored bytes keeps it pending for the GetM
  assign keep_pending = (cur_grant == GRANT_S) && cur_stored;
  assign clear_valid = !keep_pending;

  // Keep stored bytes, take the rest from the fill
  assign vbyte = valid_rdata[8*cur_way +: 8];
  assign old_word = data_rdata[64*cur_way +: 64];
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_byte
      assign keep_mask[8*b +: 8] = {8{vbyte[b]}};
    end
  endgenerate
  assign write_data = (old_word & keep_mask) | (fill_word & ~keep_mask);

  assign end_addr = {end_tagword[31:0], end_set};

  // Queue the next line behind the running merge
  always @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (load_valid) begin
      next_valid <= 1'b1;
    end else if (start) begin
      next_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load_valid) begin
      next_slot <= load_slot;
      next_set_q <= load_set;
      next_way <= load_way;
      next_tag <= load_tag;
      next_stored <= load_kind || load_upgrade;
      next_grant <= load_grant;
    end
    if (start) begin
      cur_slot <= next_slot;
      cur_set <= next_set_q;
      cur_way <= next_way;
      cur_tag <= next_tag;
      cur_stored <= next_stored;
      cur_grant <= next_grant;
    end
  end

  // Read and write each word in turn, then hold at the last write for the end slot
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= 4'd0;
    end else if (start) begin
      active <= 1'b1;
      count <= 4'd0;
    end else if (finish) begin
      active <= 1'b0;
    end else if (active && !last) begin
      count <= count + 4'd1;
    end
  end

  // Record the tag, miss record and FillAck of a finished merge
  always @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_set <= 5'd0;
      end_way <= 2'd0;
      end_tagword <= 35'd0;
      end_mrword <= 37'd0;
      end_upgrade <= 1'b0;
    end else if (finish) begin
      end_valid <= 1'b1;
      end_set <= cur_set;
      end_way <= cur_way;
      end_upgrade <= keep_pending;
      if (keep_pending) begin
        end_tagword <= {STATE_P, cur_tag};
        end_mrword <= {cur_tag, 1'b0, 1'b1, cur_way, 1'b1};
      end else begin
        end_mrword <= 37'd0;
        if (cur_grant == GRANT_S || cur_grant == 2'd0)
          end_tagword <= {STATE_S, cur_tag};
        else if (cur_stored)
          end_tagword <= {STATE_M, cur_tag};
        else
          end_tagword <= {STATE_E, cur_tag};
      end
    end else if (end_go) begin
      end_valid <= 1'b0;
    end
  end

endmodule
