// AHB-Lite slave on hclk. ID and HSTATUS answer at once, and every other register is reached through
// a four-phase request to the core domain, with the address and write data held until the next
// transfer. Odd sizes, unaligned addresses, addresses outside the register map and any core access while
// the core is not ready end with a two-cycle ERROR response, decided here from the address phase, and
// so does a transfer that arrives while the slave is still held by its reset synchronizer.
module wight_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hrst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  // SEQ and NONSEQ are served alike.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        bridge_req,
  output logic [15:0] bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error,

  input  logic        core_ready,
  input  logic        irq_level,
  output logic        irq
);

  import wight_pkg::*;

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_DATA = 3'd1;
  localparam logic [2:0] S_ACK_LOW = 3'd2;
  localparam logic [2:0] S_REQUEST = 3'd3;
  localparam logic [2:0] S_ERROR = 3'd4;

  logic [2:0] state;
  logic       ready_q;
  logic       resp_q;
  logic       refused_first;
  logic       refused_second;
  logic       ack_sync;
  logic       ready_sync;
  logic       ready_sync_q;
  logic       irq_sync;
  logic       core_lost;
  logic       select;
  logic       local_register;
  logic       mapped;
  logic       bad_access;

  // synchronizers
  wight_sync #(.WIDTH(3)) u_sync (
    .clk(hclk),
    .async_in({bridge_ack, core_ready, irq_level}),
    .sync_out({ack_sync, ready_sync, irq_sync})
  );

  // A core reset is only taken as lost after two cycles, so an acknowledge that left the core
  // before the reset still wins.
  assign core_lost = !ready_sync && !ready_sync_q;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ready_sync_q <= 1'b0;
      irq <= 1'b0;
    end else begin
      ready_sync_q <= ready_sync;
      irq <= irq_sync;
    end
  end

  // For two edges after hresetn rises the slave is still held by its reset synchronizer. HREADYOUT
  // is low meanwhile, which stretches an address phase that depends on it. One that ends anyway,
  // on the HREADY of another slave, is seen by these two flip-flops without reset and refused with
  // an ERROR response. They sample 0 while hresetn is low, since the bus is idle then.
  always_ff @(posedge hclk) begin
    refused_first <= select && !hrst_n;
    refused_second <= refused_first;
  end

  assign ahb_hreadyout = ready_q && !refused_first && (hrst_n || !hresetn);
  assign ahb_hresp = resp_q || refused_first || refused_second;

  // address phase
  assign select = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign local_register = (ahb_haddr == REG_ID) || (ahb_haddr == REG_HSTATUS);
  assign bad_access = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0) || !mapped
                      || (!local_register && !ready_sync);

  // register map
  always_comb begin
    case (ahb_haddr)
      REG_ID, REG_HSTATUS, REG_CTRL, REG_CMD, REG_THRESHOLD, REG_STATUS, REG_IRQ_STATUS,
      REG_IRQ_ENABLE, REG_DROPPED, REG_BROKEN, REG_SUSPECT, REG_ECC_CORR, REG_ECC_UNCORR,
      REG_HEALTH0, REG_HEALTH1, REG_PAIR_ALARM, REG_UNCHECKED, REG_BIST_STATUS, REG_STRIKES0,
      REG_STRIKES1, REG_MEM_ADDR, REG_MEM_CMD, REG_MEM_STATUS, REG_MEM_DATA0, REG_MEM_DATA1,
      REG_MEM_DATA2, REG_MEM_DATA3: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  // The bridge buses have no reset. An AHB reset alone can drop the request while the core
  // is still taking it, so they hold until the next selected address phase. That comes three
  // hclk edges after the reset edge at the earliest, long after the core has seen the request
  // fall.
  always_ff @(posedge hclk) begin
    if (hrst_n && (state == S_IDLE) && select) begin
      bridge_addr <= ahb_haddr;
      bridge_write <= ahb_hwrite;
    end
    if (hrst_n && (state == S_DATA) && bridge_write) begin
      bridge_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= S_IDLE;
      ready_q <= 1'b1;
      resp_q <= 1'b0;
      ahb_hrdata <= 32'd0;
      bridge_req <= 1'b0;
    end else begin
      case (state)
        // Address and local read data load on every selected address phase, which keeps the
        // decode off their enables.
        S_IDLE: begin
          resp_q <= 1'b0;
          ready_q <= 1'b1;
          if (select) begin
            ahb_hrdata <= ahb_haddr[2] ? {31'd0, ready_sync} : ID_VALUE;
            if (bad_access) begin
              ready_q <= 1'b0;
              resp_q <= 1'b1;
              state <= S_ERROR;
            end else if (!local_register) begin
              ready_q <= 1'b0;
              state <= S_DATA;
            end
          end
        end

        S_DATA: begin
          state <= S_ACK_LOW;
        end

        S_ACK_LOW: begin
          if (core_lost) begin
            resp_q <= 1'b1;
            state <= S_ERROR;
          end else if (!ack_sync) begin
            bridge_req <= 1'b1;
            state <= S_REQUEST;
          end
        end

        // The core's error flag is held with its acknowledge, like the read data.
        S_REQUEST: begin
          if (ack_sync) begin
            bridge_req <= 1'b0;
            if (bridge_error) begin
              resp_q <= 1'b1;
              state <= S_ERROR;
            end else begin
              if (!bridge_write) begin
                ahb_hrdata <= bridge_rdata;
              end
              ready_q <= 1'b1;
              state <= S_IDLE;
            end
          end else if (core_lost) begin
            bridge_req <= 1'b0;
            resp_q <= 1'b1;
            state <= S_ERROR;
          end
        end

        default: begin
          ready_q <= 1'b1;
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
