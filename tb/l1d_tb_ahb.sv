// AHB-Lite master

`timescale 1ns/1ps

module l1d_tb_ahb
  import l1d_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Largest wait states allowed for a core-domain register
  localparam int WAIT_LIMIT = 16;

  // Drive a little after the edge. A task resumed by an edge can run before the design's own processes
  // of that edge, so a nonblocking write made at once could still be sampled at that edge.
  localparam realtime DRIVE_DELAY = 0.1;

  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    int waits;
    bit aborted;
  } transfer_t;

  transfer_t batch[$];

  // One slave on the bus, so its ready is the bus ready
  assign hready = hreadyout;

  int reset_edges = 0;
  bit powered = 0;
  bit last_readyout = 0;
  bit last_resp = 0;

  // Check the slave's outputs at every edge
  always @(posedge hclk) begin
    if (hresetn) begin
      reset_edges = 0;
      powered = 1;
    end else begin
      reset_edges++;
    end
    if (powered && reset_edges >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      error("AHB slave not ready with OKAY during hresetn");
    end
    if (powered && reset_edges == 0) begin
      if (hreadyout === 1'bx || hresp === 1'bx) error("AHB hreadyout or hresp unknown");
      if (hresp === 1'b1 && hreadyout === 1'b1 && !(last_resp && !last_readyout)) error("AHB ERROR response not two cycles long");
      if (last_resp && !last_readyout && !(hresp === 1'b1 && hreadyout === 1'b1)) error("AHB ERROR response first cycle not followed by its second");
    end
    last_readyout = hreadyout === 1'b1;
    last_resp = hresp === 1'b1;
  end

  function automatic void add(bit write, logic [11:0] addr, logic [31:0] wdata = 0, logic [2:0] size = 3'd2,
                              logic [1:0] trans = NONSEQ, bit select = 1);
    transfer_t entry;
    entry.select = select;
    entry.trans = trans;
    entry.write = write;
    entry.addr = addr;
    entry.size = size;
    entry.wdata = wdata;
    entry.rdata = 0;
    entry.error = 0;
    entry.waits = 0;
    entry.aborted = 0;
    batch.push_back(entry);
  endfunction

  function automatic void drive_address(int index);
    if (index < batch.size()) begin
      hsel <= batch[index].select;
      htrans <= batch[index].trans;
      hwrite <= batch[index].write;
      haddr <= batch[index].addr;
      hsize <= batch[index].size;
    end else begin
      hsel <= 1'b0;
      htrans <= IDLE;
      hwrite <= 1'b0;
      haddr <= 12'd0;
      hsize <= 3'd0;
    end
  endfunction

  // Run the batch, pipelined; with aligned set the caller is already past an edge by DRIVE_DELAY
  task automatic run(bit aligned = 0);
    int address_index;
    int data_index;
    if (!aligned) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    address_index = 0;
    data_index = -1;
    drive_address(0);
    while (data_index < int'(batch.size())) begin
      @(posedge hclk);
      if (!hresetn) begin
        #(DRIVE_DELAY);
        for (int k = (data_index < 0 ? 0 : data_index); k < batch.size(); k++) batch[k].aborted = 1;
        drive_address(batch.size());
        return;
      end
      if (hreadyout !== 1'b1) begin
        if (data_index >= 0) batch[data_index].waits++;
        if (data_index >= 0 && batch[data_index].waits > WAIT_LIMIT + 1) begin
          error($sformatf("AHB transfer to %h held for more than %0d wait states", batch[data_index].addr, WAIT_LIMIT));
          #(DRIVE_DELAY);
          drive_address(batch.size());
          return;
        end
        continue;
      end
      if (data_index >= 0) begin
        batch[data_index].rdata = hrdata;
        batch[data_index].error = hresp === 1'b1;
      end
      #(DRIVE_DELAY);
      data_index++;
      address_index++;
      if (data_index < batch.size()) hwdata <= batch[data_index].wdata;
      drive_address(address_index);
      if (data_index >= batch.size()) break;
    end
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data, output bit error_response, input logic [2:0] size = 3'd2);
    batch.delete();
    add(0, addr, 0, size);
    run();
    data = batch[0].rdata;
    error_response = batch[0].error;
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, output bit error_response, input logic [2:0] size = 3'd2);
    batch.delete();
    add(1, addr, data, size);
    run();
    error_response = batch[0].error;
  endtask

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 0;
    hwdata = 0;
  end

endmodule
