package gf_pkg;

  // row code field GF(2^8), x^8+x^4+x^3+x^2+1, alpha = x
  localparam logic [8:0] GF8_POLY = 9'h11D;

  // column code field GF(2^5), x^5+x^2+1, beta = x
  localparam logic [5:0] GF5_POLY = 6'h25;

  // GF(2^8) arithmetic

  function automatic logic [7:0] gf8_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++)
      if (b[i]) product ^= 15'(a) << i;
    for (int i = 14; i >= 8; i--)
      if (product[i]) product ^= 15'(GF8_POLY) << (i - 8);
    return product[7:0];
  endfunction

  function automatic logic [255:0][7:0] gf8_power_table();
    logic [7:0] x;
    x = 8'h01;
    for (int i = 0; i < 256; i++) begin
      gf8_power_table[i] = x;
      x = gf8_multiply(x, 8'h02);
    end
  endfunction

  localparam logic [255:0][7:0] GF8_POWER = gf8_power_table();

  // linear maps are applied as a sum of basis images
  function automatic logic [7:0] gf8_linear(input logic [7:0][7:0] basis, input logic [7:0] x);
    logic [7:0] y;
    y = '0;
    for (int i = 0; i < 8; i++)
      if (x[i]) y ^= basis[i];
    return y;
  endfunction

  function automatic logic [7:0][7:0] gf8_square_basis();
    for (int i = 0; i < 8; i++)
      gf8_square_basis[i] = GF8_POWER[2 * i];
  endfunction

  localparam logic [7:0][7:0] GF8_SQUARE_BASIS = gf8_square_basis();

  function automatic logic [7:0] gf8_square(input logic [7:0] x);
    return gf8_linear(GF8_SQUARE_BASIS, x);
  endfunction

  function automatic logic [7:0] gf8_cube(input logic [7:0] x);
    return gf8_multiply(x, gf8_square(x));
  endfunction

  function automatic logic [7:0] gf8_trace_mask();
    logic [7:0] term;
    logic [7:0] sum;
    for (int i = 0; i < 8; i++) begin
      term = GF8_POWER[i];
      sum = '0;
      for (int j = 0; j < 8; j++) begin
        sum ^= term;
        term = gf8_multiply(term, term);
      end
      gf8_trace_mask[i] = sum[0];
    end
  endfunction

  localparam logic [7:0] GF8_TRACE_MASK = gf8_trace_mask();

  function automatic logic gf8_trace(input logic [7:0] x);
    return ^(x & GF8_TRACE_MASK);
  endfunction

  // one root y of y^2 + y = k when the trace of k is 0, the other being
  // y + 1. the degree is even, so the half trace does not apply, and y is
  // the sum over i < 7 of k^(2^i) times the sum over j > i of d^(2^j), for
  // a fixed d of trace 1.
  function automatic logic [7:0][7:0] gf8_quadratic_basis();
    logic [7:0] odd;
    logic [7:0][7:0] odd_powers;
    logic [7:0] k_power;
    logic [7:0] weight;
    logic [7:0] root;
    odd = 8'h00;
    for (int x = 255; x > 0; x--)
      if (gf8_trace(8'(x))) odd = 8'(x);
    odd_powers[0] = odd;
    for (int j = 1; j < 8; j++)
      odd_powers[j] = gf8_multiply(odd_powers[j - 1], odd_powers[j - 1]);
    for (int b = 0; b < 8; b++) begin
      k_power = GF8_POWER[b];
      root = '0;
      for (int i = 0; i < 7; i++) begin
        weight = '0;
        for (int j = i + 1; j < 8; j++)
          weight ^= odd_powers[j];
        root ^= gf8_multiply(weight, k_power);
        k_power = gf8_multiply(k_power, k_power);
      end
      gf8_quadratic_basis[b] = root;
    end
  endfunction

  localparam logic [7:0][7:0] GF8_QUADRATIC_BASIS = gf8_quadratic_basis();

  function automatic logic [7:0] gf8_quadratic_root(input logic [7:0] k);
    return gf8_linear(GF8_QUADRATIC_BASIS, k);
  endfunction

  // column of a row locator, 254 - log x, with column 255 for x = 0
  function automatic logic [255:0][7:0] gf8_column_table();
    gf8_column_table[0] = 8'd255;
    for (int i = 0; i < 255; i++)
      gf8_column_table[GF8_POWER[i]] = 8'(254 - i);
  endfunction

  localparam logic [255:0][7:0] GF8_COLUMN = gf8_column_table();

  function automatic logic [7:0] gf8_column(input logic [7:0] x);
    return GF8_COLUMN[x];
  endfunction

  // x^-3, with 0 for x = 0
  function automatic logic [255:0][7:0] gf8_inverse_cube_table();
    gf8_inverse_cube_table[0] = 8'h00;
    for (int i = 0; i < 255; i++)
      gf8_inverse_cube_table[GF8_POWER[i]] = GF8_POWER[(3 * (255 - i)) % 255];
  endfunction

  localparam logic [255:0][7:0] GF8_INVERSE_CUBE = gf8_inverse_cube_table();

  function automatic logic [7:0] gf8_inverse_cube(input logic [7:0] x);
    return GF8_INVERSE_CUBE[x];
  endfunction

  // locator alpha^(254 - c) of column c and its cube, each the product of
  // a low-nibble and a high-nibble factor, so that two 16-entry tables and
  // a multiplier replace a 256-entry table
  function automatic logic [15:0][7:0] gf8_nibble_table(input int scale, input int step, input int offset);
    for (int n = 0; n < 16; n++)
      gf8_nibble_table[n] = GF8_POWER[((scale * (offset - step * n)) % 255 + 255) % 255];
  endfunction

  localparam logic [15:0][7:0] GF8_LOCATOR_LOW = gf8_nibble_table(1, 1, 254);
  localparam logic [15:0][7:0] GF8_LOCATOR_HIGH = gf8_nibble_table(1, 16, 0);
  localparam logic [15:0][7:0] GF8_CUBE_LOW = gf8_nibble_table(3, 1, 254);
  localparam logic [15:0][7:0] GF8_CUBE_HIGH = gf8_nibble_table(3, 16, 0);

  // the nibble tables are read through a decoder, not an index, because
  // synthesis turns an indexed constant table into a memory and may then
  // move the register that feeds it to the far side of the table
  function automatic logic [7:0] gf8_nibble(input logic [15:0][7:0] table_value, input logic [3:0] nibble);
    gf8_nibble = '0;
    for (int n = 0; n < 16; n++)
      if (nibble == 4'(n)) gf8_nibble |= table_value[n];
  endfunction

  function automatic logic [7:0] gf8_locator(input logic [7:0] column);
    if (column == 8'd255) return 8'h00;
    return gf8_multiply(gf8_nibble(GF8_LOCATOR_LOW, column[3:0]), gf8_nibble(GF8_LOCATOR_HIGH, column[7:4]));
  endfunction

  function automatic logic [7:0] gf8_locator_cube(input logic [7:0] column);
    if (column == 8'd255) return 8'h00;
    return gf8_multiply(gf8_nibble(GF8_CUBE_LOW, column[3:0]), gf8_nibble(GF8_CUBE_HIGH, column[7:4]));
  endfunction

  // GF(2^5) arithmetic

  function automatic logic [4:0] gf5_multiply(input logic [4:0] a, input logic [4:0] b);
    logic [8:0] product;
    product = '0;
    for (int i = 0; i < 5; i++)
      if (b[i]) product ^= 9'(a) << i;
    for (int i = 8; i >= 5; i--)
      if (product[i]) product ^= 9'(GF5_POLY) << (i - 5);
    return product[4:0];
  endfunction

  function automatic logic [31:0][4:0] gf5_power_table();
    logic [4:0] x;
    x = 5'h01;
    for (int i = 0; i < 32; i++) begin
      gf5_power_table[i] = x;
      x = gf5_multiply(x, 5'h02);
    end
  endfunction

  localparam logic [31:0][4:0] GF5_POWER = gf5_power_table();

  function automatic logic [4:0] gf5_linear(input logic [4:0][4:0] basis, input logic [4:0] x);
    logic [4:0] y;
    y = '0;
    for (int i = 0; i < 5; i++)
      if (x[i]) y ^= basis[i];
    return y;
  endfunction

  function automatic logic [4:0][4:0] gf5_square_basis();
    for (int i = 0; i < 5; i++)
      gf5_square_basis[i] = GF5_POWER[2 * i];
  endfunction

  localparam logic [4:0][4:0] GF5_SQUARE_BASIS = gf5_square_basis();

  function automatic logic [4:0] gf5_square(input logic [4:0] x);
    return gf5_linear(GF5_SQUARE_BASIS, x);
  endfunction

  function automatic logic [4:0] gf5_cube(input logic [4:0] x);
    return gf5_multiply(x, gf5_square(x));
  endfunction

  function automatic logic [4:0] gf5_trace_mask();
    logic [4:0] term;
    logic [4:0] sum;
    for (int i = 0; i < 5; i++) begin
      term = GF5_POWER[i];
      sum = '0;
      for (int j = 0; j < 5; j++) begin
        sum ^= term;
        term = gf5_multiply(term, term);
      end
      gf5_trace_mask[i] = sum[0];
    end
  endfunction

  localparam logic [4:0] GF5_TRACE_MASK = gf5_trace_mask();

  function automatic logic gf5_trace(input logic [4:0] x);
    return ^(x & GF5_TRACE_MASK);
  endfunction

  // half trace k + k^4 + k^16, a root of y^2 + y = k when the trace of k is 0
  function automatic logic [4:0][4:0] gf5_quadratic_basis();
    logic [4:0] k_power;
    for (int b = 0; b < 5; b++) begin
      k_power = GF5_POWER[b];
      gf5_quadratic_basis[b] = '0;
      for (int i = 0; i < 5; i++) begin
        if (i % 2 == 0) gf5_quadratic_basis[b] ^= k_power;
        k_power = gf5_multiply(k_power, k_power);
      end
    end
  endfunction

  localparam logic [4:0][4:0] GF5_QUADRATIC_BASIS = gf5_quadratic_basis();

  function automatic logic [4:0] gf5_quadratic_root(input logic [4:0] k);
    return gf5_linear(GF5_QUADRATIC_BASIS, k);
  endfunction

  // row of a column locator, 30 - log x, with row 31 for x = 0
  function automatic logic [31:0][4:0] gf5_row_table();
    gf5_row_table[0] = 5'd31;
    for (int i = 0; i < 31; i++)
      gf5_row_table[GF5_POWER[i]] = 5'(30 - i);
  endfunction

  localparam logic [31:0][4:0] GF5_ROW = gf5_row_table();

  function automatic logic [4:0] gf5_row(input logic [4:0] x);
    return GF5_ROW[x];
  endfunction

  function automatic logic [31:0][4:0] gf5_inverse_cube_table();
    gf5_inverse_cube_table[0] = 5'h00;
    for (int i = 0; i < 31; i++)
      gf5_inverse_cube_table[GF5_POWER[i]] = GF5_POWER[(3 * (31 - i)) % 31];
  endfunction

  localparam logic [31:0][4:0] GF5_INVERSE_CUBE = gf5_inverse_cube_table();

  function automatic logic [4:0] gf5_inverse_cube(input logic [4:0] x);
    return GF5_INVERSE_CUBE[x];
  endfunction

  // locator beta^(30 - r) of row r and its cube, 0 for row 31
  function automatic logic [31:0][4:0] gf5_locator_table(input int scale);
    gf5_locator_table[31] = 5'h00;
    for (int r = 0; r < 31; r++)
      gf5_locator_table[r] = GF5_POWER[(scale * (30 - r)) % 31];
  endfunction

  localparam logic [31:0][4:0] GF5_LOCATOR = gf5_locator_table(1);
  localparam logic [31:0][4:0] GF5_LOCATOR_CUBE = gf5_locator_table(3);

  function automatic logic [4:0] gf5_locator(input logic [4:0] row);
    return GF5_LOCATOR[row];
  endfunction

  function automatic logic [4:0] gf5_locator_cube(input logic [4:0] row);
    return GF5_LOCATOR_CUBE[row];
  endfunction

endpackage
