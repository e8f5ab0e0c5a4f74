// Farrow interpolator
module farrow_interpolator
  import bae_pkg::*;
#(
  parameter int TAG_BITS = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  // history x0 to x3, oldest first, each {i, q}
  input  logic [3:0][31:0]    history,
  input  logic [MU_BITS-1:0]  mu,
  input  logic [TAG_BITS-1:0] tag_in,

  // {i, q} with two fractional bits
  output logic [1:0][20:0]    result,
  output logic [TAG_BITS-1:0] tag_out
);

  logic [TAG_BITS-1:0] tag_stage [FARROW_LATENCY];

  // carry the tag beside the arithmetic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < FARROW_LATENCY; s++) begin
        tag_stage[s] <= '0;
      end
    end else begin
      tag_stage[0] <= tag_in;
      for (int s = 1; s < FARROW_LATENCY; s++) begin
        tag_stage[s] <= tag_stage[s-1];
      end
    end
  end

  assign tag_out = tag_stage[FARROW_LATENCY-1];

  if (INTERP_ORDER == 3) begin : g_cubic
    logic [MU_BITS-1:0] mu_1;
    logic [MU_BITS-1:0] mu_2;
    logic [MU_BITS-1:0] mu_3;
    logic [MU_BITS-1:0] mu_4;
    logic [MU_BITS-1:0] mu_5;

    // fractional delay for the three products
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mu_1 <= '0;
        mu_2 <= '0;
        mu_3 <= '0;
        mu_4 <= '0;
        mu_5 <= '0;
      end else begin
        mu_1 <= mu;
        mu_2 <= mu_1;
        mu_3 <= mu_2;
        mu_4 <= mu_3;
        mu_5 <= mu_4;
      end
    end

    for (genvar c = 0; c < 2; c++) begin : g_component
      logic signed [15:0] x0;
      logic signed [15:0] x1;
      logic signed [15:0] x2;
      logic signed [15:0] x3;
      logic signed [18:0] k3_1;
      logic signed [19:0] k2_1;
      logic signed [19:0] k2_2;
      logic signed [19:0] k1_1;
      logic signed [19:0] k1_2;
      logic signed [19:0] k1_3;
      logic signed [19:0] k1_4;
      logic signed [18:0] t3_2;
      logic signed [20:0] g2_3;
      logic signed [20:0] t2_4;
      logic signed [20:0] g1_5;
      logic signed [20:0] g0_6;
      logic signed [20:0] t0_7;
      logic signed [20:0] y_8;
      logic signed [15:0] x1_1;
      logic signed [15:0] x1_2;
      logic signed [15:0] x1_3;
      logic signed [15:0] x1_4;
      logic signed [15:0] x1_5;
      logic signed [15:0] x1_6;
      logic signed [15:0] x1_7;
      logic signed [31:0] k3_product;
      logic signed [33:0] g2_product;
      logic signed [33:0] g1_product;
      logic signed [35:0] g0_product;

      assign x0 = history[0][16*c +: 16];
      assign x1 = history[1][16*c +: 16];
      assign x2 = history[2][16*c +: 16];
      assign x3 = history[3][16*c +: 16];

      // Each product has a stage of its own, and the sum after it the next.
      assign k3_product = k3_1 * $signed({1'b0, mu_1});
      assign g2_product = g2_3 * $signed({1'b0, mu_3});
      assign g1_product = g1_5 * $signed({1'b0, mu_5});
      assign g0_product = g0_6 * 36'sd10923;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          k3_1 <= '0;
          k2_1 <= '0;
          k1_1 <= '0;
          x1_1 <= '0;
          t3_2 <= '0;
          k2_2 <= '0;
          k1_2 <= '0;
          x1_2 <= '0;
          g2_3 <= '0;
          k1_3 <= '0;
          x1_3 <= '0;
          t2_4 <= '0;
          k1_4 <= '0;
          x1_4 <= '0;
          g1_5 <= '0;
          x1_5 <= '0;
          g0_6 <= '0;
          x1_6 <= '0;
          t0_7 <= '0;
          x1_7 <= '0;
          y_8 <= '0;
        end else begin
          // coefficients
          k3_1 <= (19'(x3) - 19'(x0)) + 19'sd3 * (19'(x1) - 19'(x2));
          k2_1 <= 20'sd3 * (20'(x0) + 20'(x2)) - 20'sd6 * 20'(x1);
          k1_1 <= 20'sd6 * 20'(x2) - 20'sd2 * 20'(x0) - 20'sd3 * 20'(x1) - 20'(x3);
          x1_1 <= x1;

          // Horner steps
          t3_2 <= 19'(k3_product >>> 12);
          k2_2 <= k2_1;
          k1_2 <= k1_1;
          x1_2 <= x1_1;

          g2_3 <= 21'(k2_2) + 21'(t3_2);
          k1_3 <= k1_2;
          x1_3 <= x1_2;

          t2_4 <= 21'(g2_product >>> 12);
          k1_4 <= k1_3;
          x1_4 <= x1_3;

          g1_5 <= 21'(k1_4) + t2_4;
          x1_5 <= x1_4;

          g0_6 <= 21'(g1_product >>> 12);
          x1_6 <= x1_5;

          // divide by six and add the base sample
          t0_7 <= 21'(g0_product >>> 14);
          x1_7 <= x1_6;

          y_8 <= (21'(x1_7) <<< 2) + t0_7;
        end
      end

      assign result[c] = y_8;
    end
  end else begin : g_parabolic
    localparam int PAD = FARROW_LATENCY - 5;

    logic [MU_BITS-1:0] mu_1;
    logic [MU_BITS-1:0] mu_2;
    logic [MU_BITS-1:0] mu_3;

    // fractional delay for the two products
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mu_1 <= '0;
        mu_2 <= '0;
        mu_3 <= '0;
      end else begin
        mu_1 <= mu;
        mu_2 <= mu_1;
        mu_3 <= mu_2;
      end
    end

    for (genvar c = 0; c < 2; c++) begin : g_component
      logic signed [15:0] x0;
      logic signed [15:0] x1;
      logic signed [15:0] x2;
      logic signed [15:0] x3;
      logic signed [17:0] k2_1;
      logic signed [18:0] k1_1;
      logic signed [18:0] k1_2;
      logic signed [17:0] t2_2;
      logic signed [19:0] g1_3;
      logic signed [19:0] g0_4;
      logic signed [20:0] y_5;
      logic signed [15:0] x1_1;
      logic signed [15:0] x1_2;
      logic signed [15:0] x1_3;
      logic signed [15:0] x1_4;
      logic signed [30:0] k2_product;
      logic signed [32:0] g1_product;
      logic signed [20:0] y_pad [PAD];

      assign x0 = history[0][16*c +: 16];
      assign x1 = history[1][16*c +: 16];
      assign x2 = history[2][16*c +: 16];
      assign x3 = history[3][16*c +: 16];

      // Each product has a stage of its own, and the sum after it the next.
      assign k2_product = k2_1 * $signed({1'b0, mu_1});
      assign g1_product = g1_3 * $signed({1'b0, mu_3});

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          k2_1 <= '0;
          k1_1 <= '0;
          x1_1 <= '0;
          t2_2 <= '0;
          k1_2 <= '0;
          x1_2 <= '0;
          g1_3 <= '0;
          x1_3 <= '0;
          g0_4 <= '0;
          x1_4 <= '0;
          y_5 <= '0;
        end else begin
          // coefficients
          k2_1 <= 18'(x0) - 18'(x1) - 18'(x2) + 18'(x3);
          k1_1 <= 19'sd3 * 19'(x2) - 19'(x0) - 19'(x1) - 19'(x3);
          x1_1 <= x1;

          // Horner steps
          t2_2 <= 18'(k2_product >>> 12);
          k1_2 <= k1_1;
          x1_2 <= x1_1;

          g1_3 <= 20'(k1_2) + 20'(t2_2);
          x1_3 <= x1_2;

          g0_4 <= 20'(g1_product >>> 12);
          x1_4 <= x1_3;

          // add the base sample
          y_5 <= (21'(x1_4) <<< 2) + (21'(g0_4) <<< 1);
        end
      end

      // match the cubic latency
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int s = 0; s < PAD; s++) begin
            y_pad[s] <= '0;
          end
        end else begin
          y_pad[0] <= y_5;
          for (int s = 1; s < PAD; s++) begin
            y_pad[s] <= y_pad[s-1];
          end
        end
      end

      assign result[c] = y_pad[PAD-1];
    end
  end

endmodule
