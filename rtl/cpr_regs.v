module cpr_regs (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        access,
  input  wire [9:0]  address,
  input  wire        write,
  input  wire [31:0] wdata,
  output wire        complete,
  output wire [31:0] complete_rdata,
  output wire        complete_error,
  output reg  [3:0]  profile,
  output reg  [7:0]  noise,
  output reg         load_start,
  input  wire        load_done,
  input  wire        loader_read,
  input  wire [7:0]  loader_address,
  output reg         swap_arm,
  input  wire        swap_landed,
  input  wire        swap_left,
  output wire        ram_enable,
  output wire        ram_write,
  output wire [7:0]  ram_address,
  output wire [31:0] ram_wdata,
  input  wire [31:0] ram_rdata
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] LOADING = 2'd1;
  localparam [1:0] ARMED = 2'd2;
  localparam [1:0] LANDING = 2'd3;

  // address decode
  wire window_access;
  wire register_access;
  wire unmapped_access;
  wire ctrl_access;
  wire status_access;
  wire profile_access;
  wire noise_access;

  assign window_access = access & (address[9:8] == 2'b01);
  assign register_access = access & (address[9:2] == 8'd0);
  assign unmapped_access = access & ~window_access & ~register_access;
  assign ctrl_access = register_access & (address[1:0] == 2'd0);
  assign status_access = register_access & (address[1:0] == 2'd1);
  assign profile_access = register_access & (address[1:0] == 2'd2);
  assign noise_access = register_access & (address[1:0] == 2'd3);

  // request queue
  reg  [1:0] state;
  reg        load_waiting;
  reg        swap_waiting;
  reg        load_first;
  reg        bank;
  wire       ask_load;
  wire       ask_swap;
  wire       refused;
  wire       load_pending;
  wire       swap_pending;
  wire       load_ahead;
  wire       free;
  wire       start_load;
  wire       start_swap;

  assign ask_load = ctrl_access & write & wdata[0];
  assign ask_swap = ctrl_access & write & wdata[1];
  assign refused = (ask_load & load_waiting) | (ask_swap & swap_waiting);
  assign load_pending = load_waiting | (ask_load & ~refused);
  assign swap_pending = swap_waiting | (ask_swap & ~refused);

  // requests already waiting go before new ones, and a new load goes before a new swap
  assign load_ahead = swap_waiting ? (load_waiting & load_first) : 1'b1;

  assign free = (state == IDLE) | ((state == LOADING) & load_done) | ((state == LANDING) & swap_left);
  assign start_load = free & load_pending & (~swap_pending | load_ahead);
  assign start_swap = free & swap_pending & ~start_load;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      load_waiting <= 1'b0;
      swap_waiting <= 1'b0;
      load_first <= 1'b0;
      bank <= 1'b0;
      load_start <= 1'b0;
      swap_arm <= 1'b0;
    end else begin
      if (start_load) begin
        state <= LOADING;
      end else if (start_swap) begin
        state <= ARMED;
      end else if (free) begin
        state <= IDLE;
      end else if ((state == ARMED) & swap_landed) begin
        state <= LANDING;
      end
      load_waiting <= load_pending & ~start_load;
      swap_waiting <= swap_pending & ~start_swap;
      load_first <= load_ahead;
      bank <= bank ^ ((state == LANDING) & swap_left);
      load_start <= start_load;
      swap_arm <= start_swap;
    end
  end

  // registers
  always @(posedge clk) begin
    if (!core_rst_n) begin
      profile <= 4'd0;
      noise <= 8'd64;
    end else begin
      if (profile_access & write) begin
        profile <= wdata[3:0];
      end
      if (noise_access & write) begin
        noise <= wdata[7:0];
      end
    end
  end

  wire [5:0] status;

  assign status = {bank, state == LANDING, state == ARMED, swap_waiting, load_waiting, state == LOADING};

  reg [31:0] register_rdata;

  always @* begin
    case (address[1:0])
      2'd1: register_rdata = {26'd0, status};
      2'd2: register_rdata = {28'd0, profile};
      2'd3: register_rdata = {24'd0, noise};
      default: register_rdata = 32'd0;
    endcase
  end

  // profile store window, after the loader's reads
  reg  window_wait;
  reg  window_read;
  wire window_request;
  wire window_go;

  assign window_request = window_access | window_wait;
  assign window_go = window_request & ~loader_read;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      window_wait <= 1'b0;
      window_read <= 1'b0;
    end else begin
      window_wait <= window_request & loader_read;
      window_read <= window_go & ~write;
    end
  end

  assign ram_enable = loader_read | window_go;
  assign ram_write = window_go & write;
  assign ram_address = loader_read ? loader_address : address[7:0];
  assign ram_wdata = wdata;

  // completion
  assign complete = register_access | unmapped_access | (window_go & write) | window_read;
  assign complete_rdata = window_read ? ram_rdata : ((register_access & ~write) ? register_rdata : 32'd0);
  assign complete_error = unmapped_access | (status_access & write) | refused;

endmodule
