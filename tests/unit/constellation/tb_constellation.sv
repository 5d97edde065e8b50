// Constellation package dump

module tb_constellation;
  import constellation_pkg::*;

  initial begin
    for (int modcod = 0; modcod < 32; modcod++) begin
      $display("M %0d %0d %0d %0d", modcod, modulation(5'(modcod)), bits_per_symbol(5'(modcod)),
               ring_count(5'(modcod)));
      for (int ring = 0; ring < 4; ring++) begin
        $display("R %0d %0d %0d %0d %0d %0d %0d %0d", modcod, ring,
                 ring_radius(5'(modcod), 2'(ring)), ring_radius_sq(5'(modcod), 2'(ring)),
                 ring_threshold(5'(modcod), 2'(ring)), ring_threshold_sq(5'(modcod), 2'(ring)),
                 ring_points(5'(modcod), 2'(ring)), ring_offset_half(5'(modcod), 2'(ring)));
      end
    end
    $finish;
  end

endmodule
