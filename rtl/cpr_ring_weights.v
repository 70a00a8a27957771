module cpr_ring_weights (
  clk,
  rst_n,
  scan_en,
  swap,
  write_enable,
  write_address,
  write_data,
  ring_index,
  weight
);

  `include "cpr_config.vh"

  localparam integer PORTS = 2 * PHASES_PER_TILE;
  localparam integer ENTRIES = 16;
  localparam integer BANK_BITS = 10 * ENTRIES;

  input  wire                  clk;
  input  wire                  rst_n;
  input  wire                  scan_en;
  input  wire                  swap;
  input  wire                  write_enable;
  input  wire [3:0]            write_address;
  input  wire [9:0]            write_data;
  input  wire [4*PORTS-1:0]    ring_index;
  output wire [10*PORTS-1:0]   weight;

  // bank select
  reg active_bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
    end else begin
      active_bank <= active_bank ^ swap;
    end
  end

  // entries, each on its own gated clock
  wire [9:0]             write_word;
  wire [2*BANK_BITS-1:0] storage;

  // every gate is open during reset, so zero clears both banks
  assign write_word = write_data & {10{rst_n}};

  genvar bank;
  genvar entry;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      localparam BANK = bank;

      for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
        localparam [3:0] ENTRY = entry;

        wire      open;
        wire      entry_clk;
        reg [9:0] value;

        assign open = ~rst_n | (write_enable & (write_address == ENTRY) & (active_bank != BANK));

        cpr_clock_gate u_gate (
          .clk(clk),
          .enable(open),
          .scan_en(scan_en),
          .gated_clk(entry_clk)
        );

        always @(posedge entry_clk) begin
          value <= write_word;
        end

        assign storage[(bank*ENTRIES+entry)*10 +: 10] = value;
      end
    end
  endgenerate

  // select the active bank once, then one 16:1 per port
  wire [BANK_BITS-1:0] active;

  assign active = active_bank ? storage[BANK_BITS +: BANK_BITS] : storage[0 +: BANK_BITS];

  function [9:0] select_entry;
    input [BANK_BITS-1:0] entries;
    input [3:0]           index;
    integer               position;
    begin
      select_entry = 10'd0;
      for (position = 0; position < ENTRIES; position = position + 1) begin
        select_entry = select_entry | (entries[10*position +: 10] & {10{index == position[3:0]}});
      end
    end
  endfunction

  genvar port;
  generate
    for (port = 0; port < PORTS; port = port + 1) begin : g_port
      assign weight[10*port +: 10] = select_entry(active, ring_index[4*port +: 4]);
    end
  endgenerate

endmodule
