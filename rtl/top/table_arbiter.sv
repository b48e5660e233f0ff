// Arbiter of the result table and the peak list.
module table_arbiter #(
  parameter int CLIENTS = 7,
  parameter int INDEX_W = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // CLIENTS
  input  logic [CLIENTS-1:0]    req,
  input  logic [CLIENTS-1:0]    mem,
  input  logic [CLIENTS-1:0]    write,
  input  logic [CLIENTS-1:0]    lock,
  input  logic [CLIENTS*8-1:0]  addr,
  input  logic [CLIENTS*32-1:0] wdata,
  output logic [CLIENTS-1:0]    gnt,
  output logic [CLIENTS-1:0]    rvalid,
  output logic [CLIENTS*32-1:0] rdata,

  output logic                  clearing
);

  logic [7:0]         clear_addr;

  logic [1:0][CLIENTS-1:0] mem_req;
  logic [1:0][CLIENTS-1:0] mem_gnt;
  logic [1:0]              mem_found;
  logic [1:0][INDEX_W-1:0] mem_pick;
  logic [1:0][INDEX_W-1:0] last_pick;
  logic [1:0]              last_lock;
  logic [1:0]              last_request;

  logic [1:0]              pick_write;
  logic [1:0]              pick_lock;
  logic [1:0][7:0]         pick_addr;
  logic [1:0][31:0]        pick_wdata;

  logic [1:0]              sram_enable;
  logic [1:0]              sram_write;
  logic [1:0][7:0]         sram_addr;
  logic [1:0][31:0]        sram_wdata;
  logic [1:0][31:0]        sram_rdata;
  logic [1:0][31:0]        rdata_q;

  logic [1:0]              read_issued;
  logic [1:0][INDEX_W-1:0] read_client;
  logic [1:0]              read_stage2;
  logic [1:0][INDEX_W-1:0] read_client2;
  logic [1:0]              read_stage3;
  logic [1:0][INDEX_W-1:0] read_client3;

  // CLEARING AFTER RESET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // ROUND-ROBIN PICK PER MEMORY
  // The search starts after the client granted last. A client that held the
  // lock on its last grant is served first.
  function automatic logic [INDEX_W:0] pick_next(
    input logic [CLIENTS-1:0] request,
    input logic [INDEX_W-1:0] last
  );
    logic [INDEX_W:0] result;
    int               index;
    result = '0;
    for (int k = CLIENTS; k >= 1; k--) begin
      index = int'(last) + k;
      if (index >= CLIENTS) begin
        index = index - CLIENTS;
      end
      if (request[index]) begin
        result = {1'b1, INDEX_W'(index)};
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        mem_req[m][c] = req[c] && (mem[c] == m[0]) && !clearing;
      end
    end
  end

  // Every client index is compared with a constant, so a pick past the
  // last client selects nothing in every reading of this code.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      last_request[m] = 1'b0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (last_pick[m] == INDEX_W'(c)) begin
          last_request[m] = mem_req[m][c];
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (last_lock[m] && last_request[m]) begin
        mem_found[m] = 1'b1;
        mem_pick[m] = last_pick[m];
      end else begin
        {mem_found[m], mem_pick[m]} = pick_next(mem_req[m], last_pick[m]);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        mem_gnt[m][c] = mem_found[m] && (mem_pick[m] == INDEX_W'(c));
      end
    end
  end

  assign gnt = mem_gnt[0] | mem_gnt[1];

  // PICKED CLIENT
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      pick_write[m] = 1'b0;
      pick_lock[m] = 1'b0;
      pick_addr[m] = '0;
      pick_wdata[m] = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (mem_pick[m] == INDEX_W'(c)) begin
          pick_write[m] = write[c];
          pick_lock[m] = lock[c];
          pick_addr[m] = addr[c*8 +: 8];
          pick_wdata[m] = wdata[c*32 +: 32];
        end
      end
    end
  end

  // MEMORY INPUTS
  // Registered to hold the enables low from the first moment of a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
      last_pick <= '0;
      last_lock <= '0;
      read_issued <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (clearing) begin
          sram_enable[m] <= 1'b1;
          sram_write[m] <= 1'b1;
          read_issued[m] <= 1'b0;
        end else begin
          sram_enable[m] <= mem_found[m];
          sram_write[m] <= pick_write[m];
          read_issued[m] <= mem_found[m] && !pick_write[m];
        end
        if (mem_found[m]) begin
          last_pick[m] <= mem_pick[m];
          last_lock[m] <= pick_lock[m];
        end else begin
          last_lock[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (clearing) begin
        sram_addr[m] <= clear_addr;
        sram_wdata[m] <= '0;
      end else begin
        sram_addr[m] <= pick_addr[m];
        sram_wdata[m] <= pick_wdata[m];
      end
      read_client[m] <= mem_pick[m];
    end
  end

  // MEMORIES
  sram_256x32 u_result_table (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .addr(sram_addr[0]),
    .wdata(sram_wdata[0]),
    .rdata(sram_rdata[0])
  );

  sram_256x32 u_peak_list (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .addr(sram_addr[1]),
    .wdata(sram_wdata[1]),
    .rdata(sram_rdata[1])
  );

  // READ PIPELINE
  // Grant in cycle t, memory access in t + 1, output flops in t + 2,
  // data to the client in t + 3.
  always_ff @(posedge clk) begin
    rdata_q <= sram_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage2 <= '0;
      read_stage3 <= '0;
      read_client2 <= '0;
      read_client3 <= '0;
    end else begin
      read_stage2 <= read_issued;
      read_stage3 <= read_stage2;
      read_client2 <= read_client;
      read_client3 <= read_client2;
    end
  end

  // RETURN
  always_comb begin
    rvalid = '0;
    rdata = '0;
    for (int m = 0; m < 2; m++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (read_stage3[m] && read_client3[m] == INDEX_W'(c)) begin
          rvalid[c] = 1'b1;
          rdata[c*32 +: 32] = rdata_q[m];
        end
      end
    end
  end

endmodule
