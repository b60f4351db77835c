"""Writes sample points of the scene functions for the bench's scene check (make scene-check)."""
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scene  # noqa: E402

# Argument FOLDER. FOLDER/frames.hex holds frames of every kind, and FOLDER/expect.txt the lines
# 'm x y q_pixel luma chroma_byte' at random points that tb/eis_scene_check.sv must match.
folder = sys.argv[1]
rng = random.Random(1)
frames = []
for m in range(-1, 15):
    kind = [scene.KIND_TEXTURE, scene.KIND_OBJECT, scene.KIND_FLAT][(m + 1) % 3]
    frames.append(scene.Frame(m, kind, rng.randint(60000, 70000), rng.randint(-3000, 3000),
                              rng.randint(-10**8, 10**8), rng.randint(-3000, 3000),
                              rng.randint(60000, 70000), rng.randint(-10**8, 10**8),
                              (100, 50, 900, 700, 12345678, -2345678)))
with open(os.path.join(folder, "frames.hex"), "w") as out:
    for fr in frames:
        out.writelines(f"{w:016x}\n" for w in fr.words())
with open(os.path.join(folder, "expect.txt"), "w") as out:
    for fr in frames:
        for _ in range(100):
            x, y = rng.randint(0, 5000), rng.randint(0, 3000)
            out.write(f"{fr.m} {x} {y} {fr.q_pixel(x, y)} {fr.luma(x, y)} "
                      f"{scene.buffer_byte(fr, scene.BUF_C, 10**6, y * 10**6 + x)}\n")
