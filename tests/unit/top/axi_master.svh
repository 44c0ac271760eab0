// AXI4-Lite master tasks, on aclk

bit address_sent;
bit data_sent;

task automatic next_aclk();
  @(posedge aclk);
  #0.1;
endtask

// write with the address and data together (0), address first (1) or data first (2)
task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                         input int order, input int gap, output logic [1:0] resp);
  int delay;
  address_sent = 0;
  data_sent = 0;
  fork
    begin
      if (order == 2) begin
        while (!data_sent)
          next_aclk();
        repeat (gap) next_aclk();
      end
      axi_awvalid = 1;
      axi_awaddr = addr;
      while (!axi_awready)
        next_aclk();
      next_aclk();
      axi_awvalid = 0;
      address_sent = 1;
    end
    begin
      if (order == 1) begin
        while (!address_sent)
          next_aclk();
        repeat (gap) next_aclk();
      end
      axi_wvalid = 1;
      axi_wdata = data;
      axi_wstrb = strb;
      while (!axi_wready)
        next_aclk();
      next_aclk();
      axi_wvalid = 0;
      data_sent = 1;
    end
  join
  delay = $urandom_range(0, 3);
  repeat (delay) next_aclk();
  axi_bready = 1;
  while (!axi_bvalid)
    next_aclk();
  resp = axi_bresp;
  next_aclk();
  axi_bready = 0;
endtask

task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
  int delay;
  axi_arvalid = 1;
  axi_araddr = addr;
  while (!axi_arready)
    next_aclk();
  next_aclk();
  axi_arvalid = 0;
  delay = $urandom_range(0, 3);
  repeat (delay) next_aclk();
  axi_rready = 1;
  while (!axi_rvalid)
    next_aclk();
  data = axi_rdata;
  resp = axi_rresp;
  next_aclk();
  axi_rready = 0;
endtask
