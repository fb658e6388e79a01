module zrc_cmd (
  input  logic        clk,
  input  logic        pin_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] cmd_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic        desc_valid,
  output logic [39:0] desc_addr,
  output logic [15:0] desc_tag,
  output logic [2:0]  desc_limit,
  output logic [3:0]  desc_cache,
  output logic [2:0]  desc_prot,
  output logic [3:0]  desc_qos,
  input  logic        desc_take
);

  localparam int DEPTH = 4;

  logic        push;
  logic        pop;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [2:0]  tail;

  // queue entries shift toward the head, so the head is always entry 0
  logic [57:0] entry [DEPTH];
  logic [57:0] entry_in;
  logic        head_valid;
  logic        head_descriptor;
  logic        head_config;
  logic [7:0]  head_index;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] head_value;
  // verilator lint_on UNUSEDSIGNAL

  // settings
  logic [2:0]  plane_limit;
  logic [10:0] ar_attr;
  logic        write_limit;
  logic        write_attr;
  logic        attr_clk;

  // head decode
  assign head_valid = count != 3'd0;
  assign head_descriptor = entry[0][57];
  assign head_config = entry[0][56];
  assign head_index = entry[0][39:32];
  assign head_value = entry[0][31:0];

  // descriptors wait for the fetch, everything else leaves at once
  assign pop = head_valid & (~head_descriptor | desc_take);
  assign push = cmd_valid & cmd_ready;
  assign count_next = count + {2'b0, push} - {2'b0, pop};
  assign tail = count - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // entry is {descriptor, config, cmd_data[55:0]}, loaded from the pins at the tail
  assign entry_in = {cmd_data[63:60] == 4'h1, cmd_data[63:60] == 4'h2, cmd_data[55:0]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_tail;
    logic        entry_push;
    logic        entry_shift;
    logic        entry_clk;
    logic [57:0] entry_q;

    // the data select leaves out cmd_valid, which arrives late and only enables the gate
    assign entry_tail = tail == i;
    assign entry_push = push & entry_tail;

    if (i < DEPTH - 1) begin : g_shift
      assign entry_shift = pop & (count > i + 1);
    end else begin : g_last
      assign entry_shift = 1'b0;
    end

    zrc_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_push | entry_shift | ~rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    if (i < DEPTH - 1) begin : g_load
      always_ff @(posedge entry_clk) begin
        entry_q <= entry_tail ? entry_in : entry[i + 1];
      end
    end else begin : g_load
      always_ff @(posedge entry_clk) begin
        entry_q <= entry_in;
      end
    end

    assign entry[i] = entry_q;
  end

  // cmd_ready
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      cmd_ready <= 1'b0;
    end else if (!rst_n) begin
      cmd_ready <= 1'b1;
    end else begin
      cmd_ready <= count_next != DEPTH[2:0];
    end
  end

  // configuration writes
  assign write_limit = head_valid & head_config & (head_index == 8'h00) & (head_value[2:0] <= 3'd4);
  assign write_attr = head_valid & head_config & (head_index == 8'h01);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_limit <= 3'd4;
    end else if (write_limit) begin
      plane_limit <= head_value[2:0];
    end
  end

  zrc_clock_gate u_attr_gate (
    .clk     (clk),
    .en      (write_attr | ~rst_n),
    .test_en (scan_en),
    .gclk    (attr_clk)
  );

  always_ff @(posedge attr_clk) begin
    if (!rst_n) begin
      ar_attr <= '0;
    end else begin
      ar_attr <= {head_value[11:8], head_value[6:0]};
    end
  end

  // descriptor with the settings in force
  assign desc_valid = head_valid & head_descriptor;
  assign desc_addr = entry[0][39:0];
  assign desc_tag = entry[0][55:40];
  assign desc_limit = plane_limit;
  assign desc_cache = ar_attr[3:0];
  assign desc_prot = ar_attr[6:4];
  assign desc_qos = ar_attr[10:7];

endmodule
