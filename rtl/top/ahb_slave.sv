// AHB-Lite slave for 32-bit word accesses.
module ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // CROSSING
  output logic        cross_open,
  output logic        cross_close,
  output logic [13:0] cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic        cross_core_ready,
  input  logic [31:0] cross_rdata
);

  typedef enum logic [1:0] {
    READY,
    OPEN,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        ready_q;
  logic        address_phase;
  logic        mapped;
  logic        refused;
  logic [13:0] addr_q;
  logic        write_q;
  logic        format_bad_q;
  logic        early_q;
  logic        early_next;

  // ADDRESS DECODE
  // 0x0000-0x0064, 0x0080-0x009C, 0x0100-0x017C, 0x0400-0x0BFC
  assign mapped = (ahb_haddr[15:7] == 9'h000 && ahb_haddr[6:2] <= 5'd25)
                || (ahb_haddr[15:5] == 11'h004)
                || (ahb_haddr[15:7] == 9'h002)
                || (ahb_haddr[15:10] == 6'h01)
                || (ahb_haddr[15:10] == 6'h02);

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  assign refused = (ahb_hsize != 3'd2)
                 || (ahb_haddr[1:0] != 2'd0)
                 || !mapped
                 || !cross_core_ready;

  // ADDRESS PHASE REGISTER
  // Address, direction and the refusal that the address alone decides, taken
  // at every address phase in reset and in READY. They need no reset: they are
  // read only in the transfer that loaded them.
  always_ff @(posedge hclk) begin
    if (address_phase && state == READY && !early_q) begin
      addr_q <= ahb_haddr[15:2];
      write_q <= ahb_hwrite;
      format_bad_q <= (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0) || !mapped;
    end
  end

  // TRANSFERS DURING THE RESET RELEASE
  // For two hclk edges after hresetn rises the synchronized reset still holds
  // the transfer state. An address phase in that time is accepted with
  // ahb_hreadyout high, as AHB-Lite asks of a slave that was idle, and noted
  // here; its data phase waits until the transfer state runs and takes it up.
  // While hresetn is low the flop is cleared at each edge, so it is known
  // from the first edge of every reset of at least the minimum length.
  assign early_next = hresetn && !hrst_n && (early_q || address_phase);

  always_ff @(posedge hclk) begin
    early_q <= early_next;
  end

  // CROSSING CONTROL
  // A request opens only while the acknowledge of the previous one is low.
  assign cross_open = (state == OPEN) && cross_core_ready && !cross_ack;
  assign cross_close = (state == WAIT) && (cross_ack || !cross_core_ready);
  assign cross_addr = addr_q;
  assign cross_write = write_q;
  assign cross_wdata = ahb_hwdata;

  // READY OUT
  // High in reset and with no transfer open; low in the data phase of a
  // transfer taken during the reset release until the transfer state runs.
  assign ahb_hreadyout = ready_q && !(early_q && hresetn);

  // TRANSFER STATE
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state <= READY;
      ready_q <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        READY: begin
          ahb_hrdata <= '0;
          ahb_hresp <= 1'b0;
          if (early_q) begin
            ready_q <= 1'b0;
            if (format_bad_q || !cross_core_ready) begin
              ahb_hresp <= 1'b1;
              state <= ERROR;
            end else begin
              state <= OPEN;
            end
          end else if (address_phase) begin
            ready_q <= 1'b0;
            if (refused) begin
              ahb_hresp <= 1'b1;
              state <= ERROR;
            end else begin
              state <= OPEN;
            end
          end
        end

        OPEN: begin
          if (!cross_core_ready) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (!cross_ack) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (cross_ack) begin
            ready_q <= 1'b1;
            if (!write_q) begin
              ahb_hrdata <= cross_rdata;
            end
            state <= READY;
          end else if (!cross_core_ready) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end
        end

        // first ERROR cycle; the second is READY with hresp still high
        ERROR: begin
          ready_q <= 1'b1;
          state <= READY;
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

endmodule
