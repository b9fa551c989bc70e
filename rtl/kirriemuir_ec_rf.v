// Lattice register file: 16 entries of 32 bits, six read ports, three write ports.
// Read addresses are registered here, and each read returns the entry as it
// will be after this cycle's writes, so a value can be consumed in the cycle
// it is written. When two ports write one entry the higher port wins. Every
// entry has its own clock gate, opened by a write or by datapath_clear.
module kirriemuir_ec_rf (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         datapath_clear,
  input  wire [23:0]  read_addr,
  output wire [191:0] read_data,
  input  wire [2:0]   write_enable,
  input  wire [11:0]  write_addr,
  input  wire [95:0]  write_data
);

  localparam ENTRIES = 16;

  reg  [23:0] read_addr_q;
  wire [31:0] next_value [0:ENTRIES-1];
  wire [ENTRIES-1:0] entry_write;

  // Read address registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr_q <= 24'd0;
    end else if (datapath_clear) begin
      read_addr_q <= 24'd0;
    end else begin
      read_addr_q <= read_addr;
    end
  end

  // Entries
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : gen_entry
      wire hit0 = write_enable[0] && (write_addr[3:0] == entry);
      wire hit1 = write_enable[1] && (write_addr[7:4] == entry);
      wire hit2 = write_enable[2] && (write_addr[11:8] == entry);
      wire gated_clk;
      reg  [31:0] value;

      assign entry_write[entry] = hit0 | hit1 | hit2;
      assign next_value[entry] = hit2 ? write_data[95:64] :
                                 hit1 ? write_data[63:32] :
                                 hit0 ? write_data[31:0] :
                                 value;

      kirriemuir_ec_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_write[entry] | datapath_clear),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 32'd0;
        end else if (datapath_clear) begin
          value <= 32'd0;
        end else begin
          value <= next_value[entry];
        end
      end
    end
  endgenerate

  // Read ports
  genvar port;
  generate
    for (port = 0; port < 6; port = port + 1) begin : gen_read
      assign read_data[32*port +: 32] = next_value[read_addr_q[4*port +: 4]];
    end
  endgenerate

  // The sequencer never writes one entry from two ports in one cycle
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_enable[0] && write_enable[1] && write_addr[3:0] == write_addr[7:4]));
      assert (!(write_enable[0] && write_enable[2] && write_addr[3:0] == write_addr[11:8]));
      assert (!(write_enable[1] && write_enable[2] && write_addr[7:4] == write_addr[11:8]));
    end
  end

endmodule
