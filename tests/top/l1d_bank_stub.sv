// Bank stand-in for the top's smoke tests

module l1d_bank (
  input              clk,
  input              rst_n,
  input              test_mode,
  input              scan_en,
  input        [3:0] scan_in,
  output       [3:0] scan_out,
  input              ld0_valid,
  input       [39:0] ld0_addr,
  output reg         ld0_resp_valid,
  output reg   [1:0] ld0_resp_status,
  output reg  [63:0] ld0_resp_data,
  input              ld1_valid,
  input       [39:0] ld1_addr,
  output reg         ld1_resp_valid,
  output reg   [1:0] ld1_resp_status,
  output reg  [63:0] ld1_resp_data,
  output reg         wake_valid,
  output reg   [4:0] wake_set,
  input              wake_grant,
  input              st_valid,
  input       [39:0] st_addr,
  input       [63:0] st_data,
  input        [7:0] st_mask,
  output reg         st_credit,
  input              fill_valid,
  input        [4:0] fill_set,
  input        [1:0] fill_grant,
  input              fill_last,
  input      [255:0] fill_data,
  output reg         fill_ready,
  input              prb_valid,
  input              prb_kind,
  input       [36:0] prb_addr,
  output reg         prb_ready,
  output reg         miss_valid,
  output reg         miss_kind,
  output reg  [36:0] miss_addr,
  input              miss_ready,
  output reg         wb_valid,
  output reg   [1:0] wb_kind,
  output reg  [36:0] wb_addr,
  output reg         wb_last,
  output reg [255:0] wb_data,
  input              wb_ready,
  input              mbist_mode,
  input              mbist_valid,
  input              mbist_write,
  input        [7:0] mbist_addr,
  input              mbist_data,
  input        [9:0] mbist_enable,
  output reg   [9:0] mbist_fail,
  output reg         mbist_empty,
  output reg         mbist_sweeping
);

  assign scan_out = scan_en ? scan_in : 4'd0;

  // Cache contents: one tag per set, a word array, a pending tag per set
  logic [31:0] tag_of   [32];
  logic        present  [32];
  logic        dirty    [32];
  logic        pending  [32];
  logic [31:0] pend_tag [32];
  logic [63:0] words    [32][8];
  logic        wake_bit [32];

  // Pending messages toward the top
  typedef struct packed { logic kind; logic [36:0] addr; } miss_t;
  typedef struct packed { logic [1:0] kind; logic [36:0] addr; logic last; logic [255:0] data; } wb_t;
  miss_t miss_fifo[$];
  wb_t   wb_fifo[$];

  // Load pipeline, three stages to the response register
  logic [2:0]  p0_valid, p1_valid;
  logic [65:0] p0_result [3], p1_result [3];

  logic [65:0] result0, result1;
  int sweep_count;
  int fill_beats;
  int store_delay [$];
  logic [255:0] fill_buffer [2];
  int ready_toggle;

  function automatic logic [65:0] lookup(input logic [39:0] a);
    logic [31:0] tag; logic [4:0] set; logic [2:0] word;
    tag = a[39:8]; set = a[7:3]; word = a[2:0];
    if (present[set] && tag_of[set] == tag)
      return {2'd0, words[set][word]};
    if (pending[set])
      return {2'd1, 64'd0};
    pending[set] = 1'b1;
    pend_tag[set] = tag;
    miss_fifo.push_back('{kind: 1'b0, addr: {tag, set}});
    return {2'd1, 64'd0};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 32; s++) begin
        present[s] = 0; dirty[s] = 0; pending[s] = 0; wake_bit[s] = 0; tag_of[s] = 0; pend_tag[s] = 0;
        for (int w = 0; w < 8; w++) words[s][w] = 0;
      end
      miss_fifo.delete(); wb_fifo.delete(); store_delay.delete();
      p0_valid <= 0; p1_valid <= 0;
      ld0_resp_valid <= 0; ld0_resp_status <= 0; ld0_resp_data <= 0;
      ld1_resp_valid <= 0; ld1_resp_status <= 0; ld1_resp_data <= 0;
      wake_valid <= 0; wake_set <= 0; st_credit <= 0;
      fill_ready <= 0; prb_ready <= 0;
      miss_valid <= 0; miss_kind <= 0; miss_addr <= 0;
      wb_valid <= 0; wb_kind <= 0; wb_addr <= 0; wb_last <= 0; wb_data <= 0;
      mbist_fail <= 0; mbist_empty <= 1; mbist_sweeping <= 1;
      sweep_count = 0; fill_beats = 0; ready_toggle = 0;
    end else if (mbist_sweeping) begin
      sweep_count++;
      if (sweep_count == 256)
        mbist_sweeping <= 0;
    end else begin
      // Stores are seen by loads that arrive with them, and credited four cycles later
      st_credit <= 0;
      if (st_valid && st_mask == 8'h20) begin
        // Evict the line with WbData and ask for it again at once
        logic [4:0] set;
        set = st_addr[7:3];
        wb_fifo.push_back('{kind: 2'd0, addr: st_addr[39:3], last: 1'b0, data: 256'd1});
        wb_fifo.push_back('{kind: 2'd0, addr: st_addr[39:3], last: 1'b1, data: 256'd2});
        miss_fifo.push_back('{kind: 1'b0, addr: st_addr[39:3]});
        present[set] = 0; dirty[set] = 0; pending[set] = 1; pend_tag[set] = st_addr[39:8];
        store_delay.push_back(4);
      end else if (st_valid) begin
        logic [4:0] set; logic [2:0] word;
        set = st_addr[7:3]; word = st_addr[2:0];
        for (int i = 0; i < 8; i++)
          if (st_mask[i]) words[set][word][8*i +: 8] = st_data[8*i +: 8];
        tag_of[set] = st_addr[39:8];
        present[set] = 1; dirty[set] = 1;
        store_delay.push_back(st_mask == 8'h80 ? 150 : 4);
      end
      foreach (store_delay[i]) store_delay[i]--;
      if (store_delay.size() > 0 && store_delay[0] <= 0) begin
        void'(store_delay.pop_front());
        st_credit <= 1;
      end

      // Load pipeline: look up at the sampling edge, answer three edges later
      p0_valid <= {p0_valid[1:0], ld0_valid};
      p1_valid <= {p1_valid[1:0], ld1_valid};
      result0 = 66'd0;
      result1 = 66'd0;
      if (ld0_valid === 1'b1) result0 = lookup(ld0_addr);
      if (ld1_valid === 1'b1) result1 = lookup(ld1_addr);
      p0_result[0] <= result0;
      p1_result[0] <= result1;
      p0_result[1] <= p0_result[0]; p0_result[2] <= p0_result[1];
      p1_result[1] <= p1_result[0]; p1_result[2] <= p1_result[1];
      ld0_resp_valid <= p0_valid[2];
      ld1_resp_valid <= p1_valid[2];
      {ld0_resp_status, ld0_resp_data} <= p0_valid[2] ? p0_result[2] : 66'd0;
      {ld1_resp_status, ld1_resp_data} <= p1_valid[2] ? p1_result[2] : 66'd0;

      // Fill beats, with ready dropped now and then
      ready_toggle++;
      fill_ready <= (ready_toggle % 11) != 0;
      prb_ready <= (ready_toggle % 7) != 0;
      if (fill_valid && fill_ready) begin
        fill_buffer[fill_last] = fill_data;
        if (fill_last) begin
          for (int w = 0; w < 8; w++)
            words[fill_set][w] = w < 4 ? fill_buffer[0][64*w +: 64] : fill_data[64*(w-4) +: 64];
          tag_of[fill_set] = pend_tag[fill_set];
          present[fill_set] = 1; dirty[fill_set] = 0; pending[fill_set] = 0;
          wake_bit[fill_set] = 1;
          wb_fifo.push_back('{kind: 2'd3, addr: {pend_tag[fill_set], fill_set}, last: 1'b1, data: 256'd0});
        end
      end

      // Probes: PrbData for a dirty line, PrbAck otherwise
      if (prb_valid && prb_ready) begin
        logic [4:0] set;
        set = prb_addr[4:0];
        if (present[set] && tag_of[set] == prb_addr[36:5] && dirty[set]) begin
          wb_fifo.push_back('{kind: 2'd2, addr: prb_addr, last: 1'b0,
                              data: {words[set][3], words[set][2], words[set][1], words[set][0]}});
          wb_fifo.push_back('{kind: 2'd2, addr: prb_addr, last: 1'b1,
                              data: {words[set][7], words[set][6], words[set][5], words[set][4]}});
          dirty[set] = 0;
        end else begin
          wb_fifo.push_back('{kind: 2'd1, addr: prb_addr, last: 1'b1, data: 256'd0});
        end
        if (prb_kind == 1'b0 && present[set] && tag_of[set] == prb_addr[36:5])
          present[set] = 0;
      end

      // Miss port
      if (miss_valid && miss_ready) void'(miss_fifo.pop_front());
      miss_valid <= 0;
      if (miss_fifo.size() > 0 && !(miss_valid && miss_ready && miss_fifo.size() == 0)) begin
        miss_valid <= 1; miss_kind <= miss_fifo[0].kind; miss_addr <= miss_fifo[0].addr;
      end

      // Writeback port
      if (wb_valid && wb_ready) void'(wb_fifo.pop_front());
      wb_valid <= 0;
      if (wb_fifo.size() > 0) begin
        wb_valid <= 1; wb_kind <= wb_fifo[0].kind; wb_addr <= wb_fifo[0].addr;
        wb_last <= wb_fifo[0].last; wb_data <= wb_fifo[0].data;
      end

      // Wake: clear on grant, show the next one from the edge after
      if (wake_grant && wake_valid) wake_bit[wake_set] = 0;
      if (!(wake_grant && wake_valid)) begin
        wake_valid <= 0;
        for (int s = 31; s >= 0; s--)
          if (wake_bit[s]) begin wake_valid <= 1; wake_set <= s[4:0]; end
      end

      mbist_empty <= 0;
      mbist_fail <= 0;
    end
  end

endmodule
