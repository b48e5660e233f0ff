// Quarter-wave lookup of -sin or cos of the refiner NCO phase.
module refiner_lookup (
  input  logic        [9:0]  angle,        // phase[31:22]
  input  logic               cosine,       // 0: -sin, 1: cos
  output logic signed [11:0] value
);

  typedef logic [10:0] quarter_table_t [256];

  // Entry j holds round(2047 sin(2 pi (j + 0.5) / 1024)).
  function automatic quarter_table_t build_table();
    quarter_table_t entries;
    real sine;
    for (int j = 0; j < 256; j++) begin
      sine = 2047.0 * $sin(2.0 * 3.14159265358979323846 * (real'(j) + 0.5) / 1024.0);
      entries[j] = 11'($rtoi(sine + 0.5));
    end
    return entries;
  endfunction

  localparam quarter_table_t QUARTER = build_table();

  logic [1:0]  quadrant;
  logic        mirror;
  logic [7:0]  index;
  logic [10:0] magnitude;
  logic        negative;

  assign quadrant = angle[9:8];

  // The sine reads the table mirrored in odd quadrants, the cosine in even ones.
  assign mirror = quadrant[0] ^ cosine;
  assign index = mirror ? ~angle[7:0] : angle[7:0];
  assign magnitude = QUARTER[index];

  // -sin is negative in quadrants 0 and 1, cos in quadrants 1 and 2
  assign negative = cosine ? (quadrant[1] ^ quadrant[0]) : !quadrant[1];
  assign value = negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

endmodule
