task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
  @(negedge hclk);
  hsel = 1'b1;
  htrans = 2'b10;
  hwrite = 1'b1;
  haddr = address;
  @(negedge hclk);
  hsel = 1'b0;
  htrans = 2'b00;
  hwrite = 1'b0;
  hwdata = data;
endtask

task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
  @(negedge hclk);
  hsel = 1'b1;
  htrans = 2'b10;
  hwrite = 1'b0;
  haddr = address;
  @(negedge hclk);
  hsel = 1'b0;
  htrans = 2'b00;
  @(posedge hclk);
  data = hrdata;
endtask
