// AHB-Lite master
`timescale 1ns/1ps

module wexford_mte_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output int          misses
);

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    misses = 0;
  end

  // Report a bus protocol miss
  function automatic void miss(input string text);
    misses++;
    $display("MISS %0t AHB: %s", $realtime, text);
  endfunction

  // Leave the bus idle after a bus reset
  task automatic abandon(output int waits);
    #1;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    waits = -2;
  endtask

  // Run one single transfer, called 1 ns after a rising edge of hclk. Every
  // drive follows an edge by 1 ns and every sample is taken at the edge, so
  // that the bench never races the design. The caller gives the limit of wait
  // states; waits returns those seen, -1 when the limit ran out and -2 when
  // hresetn ended the transfer.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, input int wait_limit,
                          output logic [31:0] read_data, output logic response, output int waits);
    logic error_first;

    // Drive the address phase
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    hprot = 4'b0011;
    waits = 0;
    read_data = '0;
    response = 1'b0;

    // Hold it until the bus is ready
    @(posedge hclk);
    if (!hresetn) begin
      abandon(waits);
      return;
    end
    while (!hreadyout) begin
      waits++;
      if (waits > wait_limit) begin
        #1;
        hsel = 1'b0;
        htrans = TRANS_IDLE;
        waits = -1;
        return;
      end
      @(posedge hclk);
      if (!hresetn) begin
        abandon(waits);
        return;
      end
    end

    // Drive the data phase
    #1;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwdata = write ? write_data : 32'd0;
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        abandon(waits);
        return;
      end
      if (hreadyout) begin
        break;
      end
      if (hresp) begin
        error_first = 1'b1;
      end else if (error_first) begin
        miss("ERROR response without HRESP in its second cycle");
      end
      waits++;
      if (waits > wait_limit) begin
        waits = -1;
        return;
      end
    end
    if (error_first && !hresp) begin
      miss("ERROR response ended with HRESP low");
    end
    if (hresp && !error_first) begin
      miss("ERROR response in one cycle, without its first cycle with HREADYOUT low");
    end
    response = hresp;
    read_data = hrdata;
  endtask

endmodule
