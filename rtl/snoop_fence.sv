// Snoop fence: holds each snoop until every response produced before it has left the response port.
module snoop_fence
  import banting_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           engine_snoop_valid,     // partition pin
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]    engine_snoop_payload,   // partition pin, reserved bits are 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BANKS:0] response_entered,       // per egress source
  input  logic [BANKS:0] response_left,          // per egress source
  output logic           snoop_valid,
  output logic [63:0]    snoop_data,
  input  logic           snoop_ready,
  output logic           snoop_sent              // partition pin
);

  localparam int SOURCES = BANKS + 1;
  localparam int PAYLOAD_WIDTH = 40;             // snoop fields below the reserved bits

  // The engine's credits also cover the two port buffer entries, but a held
  // head keeps the port buffer empty, so the queue is sized for every credit.
  localparam int ENTRIES = SNOOP_PATH_CREDITS;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int STORED_WIDTH = $clog2(ENTRIES + 1);

  // Responses of one source counted in and not yet counted out: its egress
  // credits, the two port buffer entries and the left register.
  localparam int SOURCE_DEPTH = (ENGINE_RESPONSE_DEPTH > BANK_RESPONSE_DEPTH) ? ENGINE_RESPONSE_DEPTH : BANK_RESPONSE_DEPTH;
  localparam int MARK_WIDTH = $clog2(SOURCE_DEPTH + 3 + 1);

  logic reset_n;
  logic landing_valid;
  logic [PAYLOAD_WIDTH-1:0] landing;
  logic [SOURCES-1:0][MARK_WIDTH-1:0] entered_count;
  logic [SOURCES-1:0][MARK_WIDTH-1:0] entered_next;
  logic [SOURCES-1:0][MARK_WIDTH-1:0] left_count;
  logic [SOURCES-1:0][MARK_WIDTH-1:0] left_next;
  logic [PAYLOAD_WIDTH-1:0] entry [ENTRIES];
  logic [ENTRIES-1:0] reached;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [STORED_WIDTH-1:0] stored;
  logic release_head;
  logic room;
  logic sent;
  logic [PAYLOAD_WIDTH-1:0] port_data;

  // RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= engine_snoop_valid;
    end
  end

  always_ff @(posedge clk) begin
    landing <= engine_snoop_payload[PAYLOAD_WIDTH-1:0];
  end

  // RESPONSE COUNTS
  // Responses of one source leave the port in the order in which they
  // entered, so a count per source is exact where one total count is not
  // (the round robin lets a later response overtake an earlier one). The
  // counts wrap. Only equality is tested, and a left count steps by at most
  // one a cycle, so no mark is passed unseen.
  for (genvar source = 0; source < SOURCES; source++) begin : g_count
    assign entered_next[source] = entered_count[source] + MARK_WIDTH'(response_entered[source]);
    assign left_next[source] = left_count[source] + MARK_WIDTH'(response_left[source]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entered_count <= '0;
      left_count <= '0;
    end else begin
      entered_count <= entered_next;
      left_count <= left_next;
    end
  end

  // ENTRIES
  // A snoop's marks count each source's responses that entered the egress up
  // to its own arrival. Each mark is reached once that many of the source's
  // responses have left the port, and the snoop may go when all are.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic write_here;
    logic entry_clk;
    logic [PAYLOAD_WIDTH-1:0] stored_payload;
    logic [SOURCES-1:0][MARK_WIDTH-1:0] mark;
    logic [SOURCES-1:0] source_reached;

    assign write_here = landing_valid && write_pointer == POINTER_WIDTH'(i);

    clock_gate u_gate (
      .clk(clk),
      .enable(write_here),
      .reset(~reset_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_payload <= landing;
      mark <= entered_next;
    end

    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      always_ff @(posedge clk) begin
        if (write_here) begin
          source_reached[source] <= (left_next[source] == entered_next[source]);
        end else begin
          source_reached[source] <= source_reached[source] | (left_next[source] == mark[source]);
        end
      end
    end

    assign entry[i] = stored_payload;
    assign reached[i] = &source_reached;
  end

  // HEAD
  assign release_head = (stored != '0) & reached[read_pointer] & room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (landing_valid) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (release_head) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + STORED_WIDTH'(landing_valid) - STORED_WIDTH'(release_head);
    end
  end

  // SNOOP PORT
  output_buffer #(
    .WIDTH(PAYLOAD_WIDTH)
  ) u_port (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(release_head),
    .push_data(entry[read_pointer]),
    .room(room),
    .port_valid(snoop_valid),
    .port_data(port_data),
    .port_ready(snoop_ready),
    .sent(sent)
  );

  assign snoop_data = {{(64 - PAYLOAD_WIDTH){1'b0}}, port_data};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snoop_sent <= 1'b0;
    end else begin
      snoop_sent <= sent;
    end
  end

endmodule
