module cpr_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         in_valid,
  input  wire         in_frame,
  input  wire [127:0] in_data,
  output wire         out_valid,
  output wire         out_frame,
  output wire [127:0] out_soft,
  output wire [47:0]  out_hard,
  output wire [6:0]   out_phase,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out
);

  `include "cpr_config.vh"

  localparam integer LOCAL_WIDTH = $clog2(PHASES_PER_TILE);
  localparam integer INDEX_WIDTH = $clog2(8 * PHASES_PER_TILE);

  // the strip registers are edges 1 to STRIP_STAGES, the delay SRAMs write
  // at the next edge and read at edge 24
  localparam integer STRIP_STAGES = 3;
  localparam integer BUFFER_DISTANCE = 23 - STRIP_STAGES;

  // scan chains are stitched after synthesis
  assign scan_out = 8'b0000_0000;

  // core reset, released at the third edge after rst_n rises
  wire core_sync_rst_n;
  reg  core_rst_n;
  reg  tile_rst_n;

  cpr_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_sync_rst_n)
  );

  always @(posedge clk) begin
    core_rst_n <= core_sync_rst_n;
    tile_rst_n <= core_rst_n;
  end

  // input register, edge 0
  reg         block_valid;
  reg         block_frame;
  reg [127:0] block_data;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    block_frame <= in_frame;
    block_data <= in_data;
  end

  // feeder, edge 1, and broadcast, edges 2 and 3
  wire        feed_valid;
  wire        feed_frame;
  wire        feed_swap;
  wire        srch_valid;
  wire        srch_swap;
  wire [23:0] srch_data;
  reg         arm_relay;

  cpr_feeder u_feeder (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .block_valid(block_valid),
    .block_frame(block_frame),
    .symbol_first(block_data[15:0]),
    .symbol_second(block_data[79:64]),
    .arm(arm_relay),
    .feed_valid(feed_valid),
    .feed_frame(feed_frame),
    .feed_swap(feed_swap),
    .srch_valid(srch_valid),
    .srch_swap(srch_swap),
    .srch_data(srch_data)
  );

  // control line, edges 2 to 27
  wire write_valid;
  wire write_frame;
  wire write_swap;
  wire read_valid;
  wire read_frame;
  wire read_swap;
  wire slice_valid;
  wire slice_frame;
  wire slice_swap;
  wire last_valid;
  wire last_frame;
  wire last_swap;

  cpr_control_pipe #(
    .DEPTH(STRIP_STAGES - 1)
  ) u_control_write (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .valid_in(feed_valid),
    .frame_in(feed_frame),
    .swap_in(feed_swap),
    .valid_out(write_valid),
    .frame_out(write_frame),
    .swap_out(write_swap)
  );

  cpr_control_pipe #(
    .DEPTH(23 - STRIP_STAGES)
  ) u_control_read (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .valid_in(write_valid),
    .frame_in(write_frame),
    .swap_in(write_swap),
    .valid_out(read_valid),
    .frame_out(read_frame),
    .swap_out(read_swap)
  );

  cpr_control_pipe #(
    .DEPTH(3)
  ) u_control_slice (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .valid_in(read_valid),
    .frame_in(read_frame),
    .swap_in(read_swap),
    .valid_out(slice_valid),
    .frame_out(slice_frame),
    .swap_out(slice_swap)
  );

  cpr_control_pipe #(
    .DEPTH(1)
  ) u_control_last (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .valid_in(slice_valid),
    .frame_in(slice_frame),
    .swap_in(slice_swap),
    .valid_out(last_valid),
    .frame_out(last_frame),
    .swap_out(last_swap)
  );

  // strips, edges 1 to STRIP_STAGES
  wire [63:0] strip_north;
  wire [63:0] strip_south;

  cpr_pipe #(
    .WIDTH(64),
    .DEPTH(STRIP_STAGES)
  ) u_strip_north (
    .clk(clk),
    .data_in(block_data[63:0]),
    .data_out(strip_north)
  );

  cpr_pipe #(
    .WIDTH(64),
    .DEPTH(STRIP_STAGES)
  ) u_strip_south (
    .clk(clk),
    .data_in(block_data[127:64]),
    .data_out(strip_south)
  );

  // delay buffer, read register at edge 24
  wire [63:0] delayed_north;
  wire [63:0] delayed_south;

  cpr_delay_buffer #(
    .DISTANCE(BUFFER_DISTANCE)
  ) u_delay_buffer (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .write_enable(write_valid),
    .write_north(strip_north),
    .write_south(strip_south),
    .read_enable(read_valid),
    .read_north(delayed_north),
    .read_south(delayed_south)
  );

  // ring-weight channel stage
  wire       weight_write;
  wire [3:0] weight_address;
  wire [9:0] weight_data;
  reg        rw_wen;
  reg  [3:0] rw_addr;
  reg  [9:0] rw_data;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      rw_wen <= 1'b0;
    end else begin
      rw_wen <= weight_write;
    end
  end

  always @(posedge clk) begin
    rw_addr <= weight_address;
    rw_data <= weight_data;
  end

  // tiles, results at edge 13
  wire                     tile_valid;
  wire [7:1]               tile_valid_unused;
  wire [31:0]              tile_scan_unused;
  wire [8*15-1:0]          tile_metric;
  wire [8*LOCAL_WIDTH-1:0] tile_phase;

  cpr_tile u_tile_0 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_index(3'd0),
    .srch_valid(srch_valid),
    .srch_swap(srch_swap),
    .srch_data(srch_data),
    .rw_wen(rw_wen),
    .rw_addr(rw_addr),
    .rw_data(rw_data),
    .res_valid(tile_valid),
    .res_metric(tile_metric[14:0]),
    .res_phase(tile_phase[LOCAL_WIDTH*0 +: LOCAL_WIDTH]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_unused[3:0])
  );

  cpr_tile u_tile_1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_index(3'd1),
    .srch_valid(srch_valid),
    .srch_swap(srch_swap),
    .srch_data(srch_data),
    .rw_wen(rw_wen),
    .rw_addr(rw_addr),
    .rw_data(rw_data),
    .res_valid(tile_valid_unused[1]),
    .res_metric(tile_metric[29:15]),
    .res_phase(tile_phase[LOCAL_WIDTH*1 +: LOCAL_WIDTH]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_unused[7:4])
  );

  cpr_tile u_tile_2 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_index(3'd2),
    .srch_valid(srch_valid),
    .srch_swap(srch_swap),
    .srch_data(srch_data),
    .rw_wen(rw_wen),
    .rw_addr(rw_addr),
    .rw_data(rw_data),
    .res_valid(tile_valid_unused[2]),
    .res_metric(tile_metric[44:30]),
    .res_phase(tile_phase[LOCAL_WIDTH*2 +: LOCAL_WIDTH]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_unused[11:8])
  );

  cpr_tile u_tile_3 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_index(3'd3),
    .srch_valid(srch_valid),
    .srch_swap(srch_swap),
    .srch_data(srch_data),
    .rw_wen(rw_wen),
    .rw_addr(rw_addr),
    .rw_data(rw_data),
    .res_valid(tile_valid_unused[3]),
    .res_metric(tile_metric[59:45]),
    .res_phase(tile_phase[LOCAL_WIDTH*3 +: LOCAL_WIDTH]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_unused[15:12])
  );

  cpr_tile u_tile_4 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_index(3'd4),
    .srch_valid(srch_valid),
    .srch_swap(srch_swap),
    .srch_data(srch_data),
    .rw_wen(rw_wen),
    .rw_addr(rw_addr),
    .rw_data(rw_data),
    .res_valid(tile_valid_unused[4]),
    .res_metric(tile_metric[74:60]),
    .res_phase(tile_phase[LOCAL_WIDTH*4 +: LOCAL_WIDTH]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_unused[19:16])
  );

  cpr_tile u_tile_5 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_index(3'd5),
    .srch_valid(srch_valid),
    .srch_swap(srch_swap),
    .srch_data(srch_data),
    .rw_wen(rw_wen),
    .rw_addr(rw_addr),
    .rw_data(rw_data),
    .res_valid(tile_valid_unused[5]),
    .res_metric(tile_metric[89:75]),
    .res_phase(tile_phase[LOCAL_WIDTH*5 +: LOCAL_WIDTH]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_unused[23:20])
  );

  cpr_tile u_tile_6 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_index(3'd6),
    .srch_valid(srch_valid),
    .srch_swap(srch_swap),
    .srch_data(srch_data),
    .rw_wen(rw_wen),
    .rw_addr(rw_addr),
    .rw_data(rw_data),
    .res_valid(tile_valid_unused[6]),
    .res_metric(tile_metric[104:90]),
    .res_phase(tile_phase[LOCAL_WIDTH*6 +: LOCAL_WIDTH]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_unused[27:24])
  );

  cpr_tile u_tile_7 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_index(3'd7),
    .srch_valid(srch_valid),
    .srch_swap(srch_swap),
    .srch_data(srch_data),
    .rw_wen(rw_wen),
    .rw_addr(rw_addr),
    .rw_data(rw_data),
    .res_valid(tile_valid_unused[7]),
    .res_metric(tile_metric[119:105]),
    .res_phase(tile_phase[LOCAL_WIDTH*7 +: LOCAL_WIDTH]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_unused[31:28])
  );

  // selector, edges 14 to 16
  wire                   selected_valid;
  wire [INDEX_WIDTH-1:0] selected_index;

  cpr_selector u_selector (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .tile_valid(tile_valid),
    .tile_metric(tile_metric),
    .tile_phase(tile_phase),
    .valid(selected_valid),
    .index(selected_index)
  );

  // unwrap, edge 17
  wire [1:0]             unwrap_quadrant;
  wire [INDEX_WIDTH-1:0] unwrap_offset;

  cpr_unwrap u_unwrap (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .valid(selected_valid),
    .index(selected_index),
    .quadrant(unwrap_quadrant),
    .offset(unwrap_offset)
  );

  // phase delay line, edges 18 to 23
  wire [1:0]             delayed_quadrant;
  wire [INDEX_WIDTH-1:0] delayed_offset;

  cpr_pipe #(
    .WIDTH(INDEX_WIDTH + 2),
    .DEPTH(6)
  ) u_phase_delay (
    .clk(clk),
    .data_in({unwrap_quadrant, unwrap_offset}),
    .data_out({delayed_quadrant, delayed_offset})
  );

  // coefficient look-up, edge 24
  wire [6:0] cosine;
  wire [6:0] sine;
  wire [6:0] coef_phase;

  cpr_derot_coef u_derot_coef (
    .clk(clk),
    .quadrant(delayed_quadrant),
    .offset(delayed_offset),
    .cosine(cosine),
    .sine(sine),
    .phase(coef_phase)
  );

  // de-rotation, edges 25 and 26
  wire [127:0] derotated;

  cpr_derotator u_derotator (
    .clk(clk),
    .symbols({delayed_south, delayed_north}),
    .cosine(cosine),
    .sine(sine),
    .rotated(derotated)
  );

  wire [6:0] slice_phase;

  cpr_pipe #(
    .WIDTH(7),
    .DEPTH(3)
  ) u_phase_carry (
    .clk(clk),
    .data_in(coef_phase),
    .data_out(slice_phase)
  );

  // MAP slice, edge 27
  wire       threshold_write;
  wire [2:0] threshold_index;
  wire [7:0] threshold_i;
  wire [7:0] threshold_q;
  wire [127:0] sliced_soft;
  wire [47:0]  sliced_hard;

  cpr_map_slicer u_map_slicer (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .soft_in(derotated),
    .swap(slice_valid & slice_swap),
    .threshold_write(threshold_write),
    .threshold_index(threshold_index),
    .threshold_i(threshold_i),
    .threshold_q(threshold_q),
    .soft_out(sliced_soft),
    .hard(sliced_hard)
  );

  // output register, edge 28
  wire swap_left;

  cpr_output_reg u_output_reg (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_sync_rst_n(core_sync_rst_n),
    .valid(last_valid),
    .frame(last_frame),
    .swap(last_swap),
    .soft_symbols(sliced_soft),
    .hard_levels(sliced_hard),
    .phase(slice_phase),
    .out_valid(out_valid),
    .out_frame(out_frame),
    .out_soft(out_soft),
    .out_hard(out_hard),
    .out_phase(out_phase),
    .swap_left(swap_left)
  );

  // apb bridge
  wire        p_alive;
  wire        req_toggle;
  wire [9:0]  hold_address;
  wire        hold_write;
  wire [31:0] hold_wdata;
  wire        c_open;
  wire        ack_toggle;
  wire [31:0] core_rdata;
  wire        core_error;
  wire        access;
  wire        complete;
  wire [31:0] complete_rdata;
  wire        complete_error;

  cpr_apb_slave u_apb_slave (
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .c_open(c_open),
    .ack_toggle(ack_toggle),
    .core_rdata(core_rdata),
    .core_error(core_error),
    .p_alive(p_alive),
    .req_toggle(req_toggle),
    .hold_address(hold_address),
    .hold_write(hold_write),
    .hold_wdata(hold_wdata)
  );

  cpr_apb_core u_apb_core (
    .clk(clk),
    .sync_rst_n(core_sync_rst_n),
    .core_rst_n(core_rst_n),
    .p_alive(p_alive),
    .req_toggle(req_toggle),
    .c_open(c_open),
    .ack_toggle(ack_toggle),
    .access(access),
    .complete(complete),
    .complete_rdata(complete_rdata),
    .complete_error(complete_error),
    .core_rdata(core_rdata),
    .core_error(core_error)
  );

  // registers and request queue
  wire [3:0]  profile;
  wire [7:0]  noise;
  wire        load_start;
  wire        load_done;
  wire        loader_read;
  wire [7:0]  loader_address;
  wire        swap_arm;
  reg         land_relay;
  wire        ram_enable;
  wire        ram_write;
  wire [7:0]  ram_address;
  wire [31:0] ram_wdata;
  wire [31:0] ram_rdata;

  cpr_regs u_regs (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .access(access),
    .address(hold_address),
    .write(hold_write),
    .wdata(hold_wdata),
    .complete(complete),
    .complete_rdata(complete_rdata),
    .complete_error(complete_error),
    .profile(profile),
    .noise(noise),
    .load_start(load_start),
    .load_done(load_done),
    .loader_read(loader_read),
    .loader_address(loader_address),
    .swap_arm(swap_arm),
    .swap_landed(land_relay),
    .swap_left(swap_left),
    .ram_enable(ram_enable),
    .ram_write(ram_write),
    .ram_address(ram_address),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata)
  );

  // arm and landing cross the die through one register each
  always @(posedge clk) begin
    if (!core_rst_n) begin
      arm_relay <= 1'b0;
      land_relay <= 1'b0;
    end else begin
      arm_relay <= swap_arm;
      land_relay <= feed_swap;
    end
  end

  cpr_profile_ram u_profile_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_wdata),
    .read_data(ram_rdata)
  );

  // loader
  cpr_loader u_loader (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .start(load_start),
    .profile(profile),
    .noise(noise),
    .ram_read(loader_read),
    .ram_address(loader_address),
    .ram_rdata(ram_rdata),
    .done(load_done),
    .weight_write(weight_write),
    .weight_address(weight_address),
    .weight_data(weight_data),
    .threshold_write(threshold_write),
    .threshold_index(threshold_index),
    .threshold_i(threshold_i),
    .threshold_q(threshold_q)
  );

endmodule
