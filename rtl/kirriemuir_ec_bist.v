// SRAM BIST pipeline. The port is registered at the boundary and again beside
// each SRAM, so an access presented at port edge k reaches the SRAM at edge
// k+2, and nothing is sent until bist_mode is high. Read data comes back
// through the owner's sram_q register and is on bist_dout after edge k+4.
// SRAMs are numbered as bist_sel counts them, and lanes from LANES up drive
// zero.
module kirriemuir_ec_bist #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         bist_en,
  input  wire [2:0]   bist_sel,
  input  wire         bist_men,
  input  wire         bist_wen,
  input  wire         bist_ren,
  input  wire [5:0]   bist_addr,
  input  wire [63:0]  bist_din,
  input  wire [63:0]  bist_bm,
  output reg  [63:0]  bist_dout,

  output reg          bist_en_q,
  input  wire         bist_mode,
  input  wire         bist_switch,

  output wire [5:0]   sram_bist_en,
  output wire [5:0]   sram_bist_men,
  output wire [5:0]   sram_bist_wen,
  output wire [5:0]   sram_bist_ren,
  output wire [35:0]  sram_bist_addr,
  output wire [383:0] sram_bist_din,
  output wire [383:0] sram_bist_bm,
  input  wire [383:0] sram_q
);

  localparam [5:0] PRESENT = 6'b110000 | ((6'd1 << LANES) - 6'd1);

  // boundary registers
  reg        bist_en_d;
  reg [2:0]  sel_q;
  reg        men_q;
  reg        wen_q;
  reg        ren_q;
  reg [5:0]  addr_q;
  reg [63:0] din_q;
  reg [63:0] bm_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_en_d <= 1'b0;
      sel_q     <= 3'd0;
      men_q     <= 1'b0;
      wen_q     <= 1'b0;
      ren_q     <= 1'b0;
      addr_q    <= 6'd0;
      din_q     <= 64'd0;
      bm_q      <= 64'd0;
    end else begin
      bist_en_q <= bist_en;
      bist_en_d <= bist_en_q;
      sel_q     <= bist_sel;
      men_q     <= bist_men;
      wen_q     <= bist_wen;
      ren_q     <= bist_ren;
      addr_q    <= bist_addr;
      din_q     <= bist_din;
      bm_q      <= bist_bm;
    end
  end

  // An access counts only while bist_en is still high at the port, so the
  // edge at which bist_en is seen low already sends nothing.
  wire access = bist_mode & bist_en_q & men_q;

  // The macros leave BIST mode one cycle after bist_mode would send them,
  // because the owners keep loading sram_q while bist_mode is high and the
  // last read of a session still has to land there. They enter it one cycle
  // before the first access can reach them, on the switch itself, because
  // the SRAMs forbid an access in the cycle after A_BIST_EN changes.
  wire sram_mode = (bist_mode | bist_switch) & bist_en_d;

  // per-SRAM pipeline
  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : g_sram
      if (PRESENT[i]) begin : g_present
        reg        en_p;
        reg        men_p;
        reg        wen_p;
        reg        ren_p;
        reg [5:0]  addr_p;
        reg [63:0] din_p;
        reg [63:0] bm_p;

        wire hit = access & (sel_q == i);

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            en_p   <= 1'b0;
            men_p  <= 1'b0;
            wen_p  <= 1'b0;
            ren_p  <= 1'b0;
            addr_p <= 6'd0;
            din_p  <= 64'd0;
            bm_p   <= 64'd0;
          end else begin
            en_p   <= sram_mode;
            men_p  <= hit;
            wen_p  <= hit & wen_q;
            ren_p  <= hit & ren_q;
            addr_p <= addr_q;
            din_p  <= din_q;
            bm_p   <= bm_q;
          end
        end

        assign sram_bist_en[i]           = en_p;
        assign sram_bist_men[i]          = men_p;
        assign sram_bist_wen[i]          = wen_p;
        assign sram_bist_ren[i]          = ren_p;
        assign sram_bist_addr[6*i +: 6]  = addr_p;
        assign sram_bist_din[64*i +: 64] = din_p;
        assign sram_bist_bm[64*i +: 64]  = bm_p;
      end else begin : g_absent
        assign sram_bist_en[i]           = 1'b0;
        assign sram_bist_men[i]          = 1'b0;
        assign sram_bist_wen[i]          = 1'b0;
        assign sram_bist_ren[i]          = 1'b0;
        assign sram_bist_addr[6*i +: 6]  = 6'd0;
        assign sram_bist_din[64*i +: 64] = 64'd0;
        assign sram_bist_bm[64*i +: 64]  = 64'd0;
      end
    end
  endgenerate

  // read tag, aligned with sram_q
  reg [2:0] read_sel_1;
  reg [2:0] read_sel_2;
  reg [2:0] read_sel_3;
  reg       read_1;
  reg       read_2;
  reg       read_3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sel_1 <= 3'd0;
      read_sel_2 <= 3'd0;
      read_sel_3 <= 3'd0;
      read_1     <= 1'b0;
      read_2     <= 1'b0;
      read_3     <= 1'b0;
    end else begin
      read_sel_1 <= sel_q;
      read_sel_2 <= read_sel_1;
      read_sel_3 <= read_sel_2;
      read_1     <= access & ren_q;
      read_2     <= read_1;
      read_3     <= read_2;
    end
  end

  // read-back multiplexer
  reg [63:0] read_word;
  integer    n;

  always @(*) begin
    read_word = 64'd0;
    for (n = 0; n < 6; n = n + 1) begin
      if (PRESENT[n] && read_sel_3 == n[2:0]) begin
        read_word = sram_q[64*n +: 64];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= 64'd0;
    end else if (read_3) begin
      bist_dout <= read_word;
    end
  end

endmodule
