// Check of the bench's scene functions against model/scene.py (make scene-check).
module eis_scene_check;
  `include "eis_scene.svh"
  int fd;
  int m, x, y, q, l, c;
  int n = 0;
  int bad = 0;
  initial begin
    $readmemh("frames.hex", frame_words);
    fd = $fopen("expect.txt", "r");
    if (fd == 0) begin
      $display("SCENE FAIL no expect.txt");
      $finish;
    end
    while ($fscanf(fd, "%d %d %d %d %d %d", m, x, y, q, l, c) == 6) begin
      n++;
      if (q_pixel(m, x, y) != q || src_luma(m, x, y) != l || src_chroma_byte(m, x, y) != c) begin
        bad++;
        if (bad <= 5) $display("mismatch at frame %0d (%0d, %0d): bench %0d %0d %0d, model %0d %0d %0d",
                               m, x, y, q_pixel(m, x, y), src_luma(m, x, y), src_chroma_byte(m, x, y), q, l, c);
      end
    end
    $display("%0d points, %0d mismatches", n, bad);
    if (n > 0 && bad == 0) $display("SCENE PASS");
    else $display("SCENE FAIL");
    $finish;
  end
endmodule
