// ============================================================================
// held_ahb_slave.sv : AHB slave transfer registers against release 1.2
// ============================================================================

module held_ahb_slave (
  input logic        clk,
  input logic        hclk,
  input logic        address_phase,
  input logic [11:0] ahb_haddr,
  input logic        ahb_hwrite,
  input logic        write_take,
  input logic [31:0] ahb_hwdata,
  input logic        read_take,
  input logic [31:0] read_data,
  input logic [9:0]  address_q,
  input logic        write_q,
  input logic [31:0] write_data_q,
  input logic [31:0] read_data_q,
  input logic        take,
  input logic        read_done
);

  logic [9:0]  address_shadow_q;
  logic        write_shadow_q;
  logic [31:0] write_data_shadow_q;
  logic [31:0] read_data_shadow_q;
  int unsigned address_passes;
  int unsigned write_data_passes;
  int unsigned read_data_passes;

  // Release 1.2 registers (hclk)
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      address_shadow_q <= ahb_haddr[11:2];
      write_shadow_q   <= ahb_hwrite;
    end
    if (write_take) begin
      write_data_shadow_q <= ahb_hwdata;
    end
    if (read_take) begin
      read_data_shadow_q <= read_data;
    end
  end

  // The link side decodes the address and takes the write data when it
  // takes the request. The handshake holds both stable across the crossing.
  always @(posedge clk) begin
    if (take) begin
      ahb_address: assert ({address_q, write_q} === {address_shadow_q, write_shadow_q})
        address_passes++;
      else
        $error("HELD FAIL ahb_address held %h/%b shadow %h/%b", address_q, write_q, address_shadow_q,
               write_shadow_q);
    end

    if (take && write_q) begin
      ahb_write_data: assert (write_data_q === write_data_shadow_q)
        write_data_passes++;
      else
        $error("HELD FAIL ahb_write_data held %h shadow %h", write_data_q, write_data_shadow_q);
    end
  end

  // The master takes hrdata at the end of a read's data phase
  always @(posedge hclk) begin
    if (read_done && !write_q) begin
      ahb_read_data: assert (read_data_q === read_data_shadow_q)
        read_data_passes++;
      else
        $error("HELD FAIL ahb_read_data held %h shadow %h", read_data_q, read_data_shadow_q);
    end
  end

  final begin
    $display("HELD COUNT ahb_address %0d %m", address_passes);
    $display("HELD COUNT ahb_write_data %0d %m", write_data_passes);
    $display("HELD COUNT ahb_read_data %0d %m", read_data_passes);
  end

endmodule
