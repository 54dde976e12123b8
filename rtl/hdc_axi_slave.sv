// AXI4-Lite slave

module hdc_axi_slave (
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        rst_core_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_rdata,
  input  logic [1:0]  acknowledge_response,
  output logic        axi_reset_n
);

  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        address_write_held;
  logic        write_held;
  logic        address_read_held;
  logic [15:0] write_address;
  logic [15:0] read_address;
  logic        write_cut;
  logic        read_cut;
  logic        busy;
  logic        last_write;
  logic        idle;
  logic        write_waiting;
  logic        read_waiting;
  logic        start_write;
  logic        start_read;
  logic        acknowledged;

  // Pass the AXI reset to the core from a register
  always_ff @(posedge clk_axi) begin
    axi_reset_n <= rst_axi_n;
  end

  // Pick the next access, alternating kinds when both wait
  // An access cut by a core reset is answered at once, even while that reset lasts.
  assign idle = !busy && !axi_bvalid && !axi_rvalid;
  assign write_waiting = address_write_held && write_held && (rst_core_n || write_cut);
  assign read_waiting = address_read_held && (rst_core_n || read_cut);
  assign start_write = idle && write_waiting && (!read_waiting || !last_write);
  assign start_read = idle && read_waiting && !start_write;
  assign acknowledged = acknowledge_toggle == request_toggle;

  // Present the access in flight to the core
  assign request_address = request_write ? write_address : read_address;

  // Hold the address and data channels
  logic address_write_held_next;
  logic write_held_next;
  logic address_read_held_next;

  assign address_write_held_next = (address_write_held || (axi_awvalid && axi_awready)) && !(axi_bvalid && axi_bready);
  assign write_held_next = (write_held || (axi_wvalid && axi_wready)) && !(axi_bvalid && axi_bready);
  assign address_read_held_next = (address_read_held || (axi_arvalid && axi_arready)) && !(axi_rvalid && axi_rready);

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      address_write_held <= 1'b0;
      write_held <= 1'b0;
      address_read_held <= 1'b0;
    end else begin
      address_write_held <= address_write_held_next;
      write_held <= write_held_next;
      address_read_held <= address_read_held_next;
    end
  end

  // Accept nothing while either domain is in reset
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n || !rst_core_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= !address_write_held_next;
      axi_wready <= !write_held_next;
      axi_arready <= !address_read_held_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_awvalid && axi_awready) begin
      write_address <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      request_wdata <= axi_wdata;
      request_wstrb <= axi_wstrb;
    end
    if (axi_arvalid && axi_arready) begin
      read_address <= axi_araddr;
    end
  end

  // Mark held accesses that a core reset cuts off
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      write_cut <= 1'b0;
      read_cut <= 1'b0;
    end else begin
      if (!rst_core_n) begin
        write_cut <= write_cut || address_write_held || write_held;
        read_cut <= read_cut || address_read_held;
      end
      if (axi_bvalid && axi_bready) begin
        write_cut <= 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        read_cut <= 1'b0;
      end
    end
  end

  // Issue the access and wait for the core
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      busy <= 1'b0;
      request_write <= 1'b0;
      request_toggle <= 1'b0;
      last_write <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (start_write || start_read) begin
        request_write <= start_write;
        last_write <= start_write;
      end
      if (start_write && write_cut) begin
        axi_bvalid <= 1'b1;
      end
      if (start_read && read_cut) begin
        axi_rvalid <= 1'b1;
      end
      if ((start_write && !write_cut) || (start_read && !read_cut)) begin
        busy <= 1'b1;
        request_toggle <= !request_toggle;
      end

      // A core reset ends the access in flight, which is never sent again.
      if (busy && (!rst_core_n || acknowledged)) begin
        busy <= 1'b0;
        axi_bvalid <= request_write;
        axi_rvalid <= !request_write;
      end
      if (!rst_core_n) begin
        request_toggle <= 1'b0;
      end

      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // Capture the response
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      axi_bresp <= '0;
      axi_rresp <= '0;
    end else begin
      if (start_write && write_cut) begin
        axi_bresp <= RESPONSE_SLVERR;
      end
      if (start_read && read_cut) begin
        axi_rresp <= RESPONSE_SLVERR;
      end
      if (busy && !rst_core_n) begin
        axi_bresp <= RESPONSE_SLVERR;
        axi_rresp <= RESPONSE_SLVERR;
      end else if (busy && acknowledged) begin
        axi_bresp <= acknowledge_response;
        axi_rresp <= acknowledge_response;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if ((start_read && read_cut) || (busy && !rst_core_n)) begin
      axi_rdata <= '0;
    end else if (busy && acknowledged) begin
      axi_rdata <= acknowledge_rdata;
    end
  end

endmodule
