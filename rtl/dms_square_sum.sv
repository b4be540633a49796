// Sum of two squares in carry-save form, with sum + carry equal to (a + a_negative)^2 +
// (b + b_negative)^2 modulo 2^19. Each operand is a difference magnitude in one's complement
// (a 9-bit value and a flag that adds one), so the caller needs no incrementer. The partial
// products of both squares are reduced by rows of 3:2 compressors, and the caller resolves
// the two vectors with one adder in the next stage. Each operand comes in two register
// copies, and the partial products alternate between them so that each copy drives about
// half of the loads.
module dms_square_sum (
  input  logic [1:0][8:0] a,
  input  logic [1:0]      a_negative,
  input  logic [1:0][8:0] b,
  input  logic [1:0]      b_negative,
  output logic [18:0]     sum,
  output logic [18:0]     carry
);

  logic [18:0] rows [18];
  logic [18:0] level1 [12];
  logic [18:0] level2 [8];
  logic [18:0] level3 [6];
  logic [18:0] level4 [4];
  logic [18:0] level5 [3];

  function automatic logic [18:0] majority(input logic [18:0] x, input logic [18:0] y, input logic [18:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // (x + n)^2 = x^2 + n (2x + 1). Row i of x^2 holds x[i] at 2i and x[i] & x[j] at i + j + 1
  // for j > i. The term n x[i] goes to place i + 1 of row i, which is free there except in
  // row 1, so n x[1] goes to row 2 and n itself to row 1. No row is added for the flag.
  // Copy (i + j) mod 2 of x forms x[i] & x[j], the square term takes copy 0 and n x[i]
  // copy (i + 1) mod 2 of both.
  function automatic void square_rows(input logic [1:0][8:0] x, input logic [1:0] n, output logic [18:0] row [9]);
    for (int i = 0; i < 9; i++) begin
      row[i] = '0;
      row[i][2*i] = x[0][i];
      for (int j = i + 1; j < 9; j++) begin
        row[i][i + j + 1] = x[(i + j) % 2][i] & x[(i + j) % 2][j];
      end
    end
    row[0][1] = n[1] & x[1][0];
    row[1][0] = n[0];
    row[2][2] = n[0] & x[0][1];
    for (int i = 2; i < 9; i++) begin
      row[i][i + 1] = n[(i + 1) % 2] & x[(i + 1) % 2][i];
    end
  endfunction

  always_comb begin
    logic [18:0] a_rows [9];
    logic [18:0] b_rows [9];
    square_rows(a, a_negative, a_rows);
    square_rows(b, b_negative, b_rows);
    for (int i = 0; i < 9; i++) begin
      rows[i] = a_rows[i];
      rows[9 + i] = b_rows[i];
    end
  end

  // 18 rows to 12, 8, 6, 4, 3 and 2
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      level1[2*k] = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
      level1[2*k+1] = majority(rows[3*k], rows[3*k+1], rows[3*k+2]) << 1;
    end
    for (int k = 0; k < 4; k++) begin
      level2[2*k] = level1[3*k] ^ level1[3*k+1] ^ level1[3*k+2];
      level2[2*k+1] = majority(level1[3*k], level1[3*k+1], level1[3*k+2]) << 1;
    end
    for (int k = 0; k < 2; k++) begin
      level3[2*k] = level2[3*k] ^ level2[3*k+1] ^ level2[3*k+2];
      level3[2*k+1] = majority(level2[3*k], level2[3*k+1], level2[3*k+2]) << 1;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int k = 0; k < 2; k++) begin
      level4[2*k] = level3[3*k] ^ level3[3*k+1] ^ level3[3*k+2];
      level4[2*k+1] = majority(level3[3*k], level3[3*k+1], level3[3*k+2]) << 1;
    end
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = majority(level4[0], level4[1], level4[2]) << 1;
    level5[2] = level4[3];
    sum = level5[0] ^ level5[1] ^ level5[2];
    carry = majority(level5[0], level5[1], level5[2]) << 1;
  end

endmodule
