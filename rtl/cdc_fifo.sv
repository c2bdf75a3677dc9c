// ============================================================================
// cdc_fifo.sv  Sixteen-entry clock-crossing FIFO with Gray pointers
// ============================================================================

module cdc_fifo #(
  parameter int WIDTH         = 25,
  parameter int CONTROL_WIDTH = 5
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_flush_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_flush_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH      = 16;
  localparam int ADDR_WIDTH = 4;
  localparam int PTR_WIDTH  = ADDR_WIDTH + 1;

  logic [WIDTH-1:0] memory [DEPTH];

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [PTR_WIDTH-1:0] write_pointer;
  logic [PTR_WIDTH-1:0] write_pointer_next;
  logic [PTR_WIDTH-1:0] write_gray;
  logic [PTR_WIDTH-1:0] write_gray_next;
  logic [PTR_WIDTH-1:0] read_gray_synced;
  logic [PTR_WIDTH-1:0] read_gray_seen;
  logic                 write_ready_q;
  logic                 push;
  logic                 full_next;

  assign write_ready = write_ready_q & write_flush_n;
  assign push        = write_valid & write_ready;

  assign write_pointer_next = write_pointer + PTR_WIDTH'(push);
  assign write_gray_next    = write_pointer_next ^ (write_pointer_next >> 1);
  assign full_next          = write_gray_next == {~read_gray_seen[PTR_WIDTH-1:PTR_WIDTH-2],
                                                  read_gray_seen[PTR_WIDTH-3:0]};

  // The flush holds the pointers at zero while the other domain is in reset
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      write_ready_q <= 1'b0;
    end else if (!write_flush_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      write_ready_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_gray_next;
      write_ready_q <= !full_next;
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      memory[write_pointer[ADDR_WIDTH-1:0]] <= write_data;
    end
  end

  // ==========================================================================
  // Pointer synchronizers
  // ==========================================================================

  logic [PTR_WIDTH-1:0] read_gray;
  logic [PTR_WIDTH-1:0] write_gray_synced;
  logic [PTR_WIDTH-1:0] write_gray_seen;

  sync_2ff #(
    .WIDTH (PTR_WIDTH)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  sync_2ff #(
    .WIDTH (PTR_WIDTH)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // One register behind each synchronizer. A reset of one domain clears its
  // pointer at once but reaches the other side through a synchronizer of
  // the same depth, so the extra stage lets the reset arrive first and no
  // half-cleared pointer is ever acted on.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_synced;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [PTR_WIDTH-1:0] read_pointer;
  logic [PTR_WIDTH-1:0] read_pointer_next;
  logic                 empty;
  logic                 pop;
  logic                 load;

  assign empty = read_gray == write_gray_seen;
  assign load  = !read_valid | read_ready;
  assign pop   = load & !empty & read_flush_n;

  assign read_pointer_next = read_pointer + PTR_WIDTH'(pop);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (!read_flush_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Output register. During a flush a presented beat stays until it is taken.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else if (load) begin
      read_valid <= pop;
    end
  end

  // The control bits at the top of the word are reset, so that tuser and
  // tlast are known before the first beat. The payload is not.
  localparam int PAYLOAD_WIDTH = WIDTH - CONTROL_WIDTH;

  logic [CONTROL_WIDTH-1:0] read_control;
  logic [PAYLOAD_WIDTH-1:0] read_payload;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_control <= '0;
    end else if (pop) begin
      read_control <= memory[read_pointer[ADDR_WIDTH-1:0]][WIDTH-1:PAYLOAD_WIDTH];
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop) begin
      read_payload <= memory[read_pointer[ADDR_WIDTH-1:0]][PAYLOAD_WIDTH-1:0];
    end
  end

  assign read_data = {read_control, read_payload};

endmodule
