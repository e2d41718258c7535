import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mtr_model as m

passed = 0
failed = 0


def check(name, condition):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print("FAIL", name)


def coverage(triangles, anchor=(0, 0, 0), config=(0, 0, 1)):
    """Times each pixel of the bin is covered by the given vertex triples."""
    count = {}
    for v0, v1, v2 in triangles:
        quads = m.setup_triangle(v0, v1, v2, *anchor, *config)
        for address, covered, _ in quads or []:
            qx = address & 7
            qy = address >> 3
            for b in range(4):
                if covered[b]:
                    pixel = (2 * qx + (b & 1), 2 * qy + (b >> 1))
                    count[pixel] = count.get(pixel, 0) + 1
    return count


def inside_strict(point, polygon):
    """Point strictly inside a convex polygon given in order."""
    px, py = point
    signs = set()
    for k in range(len(polygon)):
        x0, y0 = polygon[k]
        x1, y1 = polygon[(k + 1) % len(polygon)]
        cross = (x1 - x0) * (py - y0) - (y1 - y0) * (px - x0)
        if cross == 0:
            return False
        signs.add(cross > 0)
    return len(signs) == 1


# SHARED EDGES
# Vertices on sample points put samples on edges and vertices, and the
# triangles of a lattice must cover every inner sample exactly once.
rng = random.Random(7)
for trial in range(40):
    columns = rng.randint(2, 4)
    rows = rng.randint(2, 4)
    step = 16 * rng.randint(1, 3)
    base_x = 8 + 16 * rng.randint(0, 3)
    base_y = 8 + 16 * rng.randint(0, 3)
    grid = {}
    for c in range(columns + 1):
        for r in range(rows + 1):
            grid[c, r] = (base_x + step * c, base_y + step * r, rng.randint(0, 5000))
    triangles = []
    for c in range(columns):
        for r in range(rows):
            a, b, d, e = grid[c, r], grid[c + 1, r], grid[c, r + 1], grid[c + 1, r + 1]
            if rng.random() < 0.5:
                pair = [(a, b, e), (a, e, d)]
            else:
                pair = [(a, b, d), (b, e, d)]
            for tri in pair:
                triangles.append(tri if rng.random() < 0.5 else (tri[0], tri[2], tri[1]))
    count = coverage(triangles)
    x_lo, y_lo = base_x, base_y
    x_hi, y_hi = base_x + step * columns, base_y + step * rows
    ok = True
    for i in range(16):
        for j in range(16):
            sx, sy = 16 * i + 8, 16 * j + 8
            strictly_in = x_lo < sx < x_hi and y_lo < sy < y_hi
            outside = sx < x_lo or sx > x_hi or sy < y_lo or sy > y_hi
            n = count.get((i, j), 0)
            if strictly_in and n != 1:
                ok = False
            if outside and n != 0:
                ok = False
            if n > 1:
                ok = False
    check("lattice covers inner samples once, trial %d" % trial, ok)

# Random fans around a vertex on a sample point
for trial in range(40):
    cx, cy = 8 + 16 * rng.randint(4, 11), 8 + 16 * rng.randint(4, 11)
    ring = []
    angle_steps = sorted(rng.sample(range(16), rng.randint(3, 6)))
    offsets = [(48, 0), (48, 32), (48, 48), (32, 48), (0, 48), (-32, 48), (-48, 48), (-48, 32),
               (-48, 0), (-48, -32), (-48, -48), (-32, -48), (0, -48), (32, -48), (48, -48), (48, -32)]
    for s in angle_steps:
        ox, oy = offsets[s]
        ring.append((cx + ox + rng.choice((-16, 0, 16)), cy + oy + rng.choice((-16, 0, 16)), 0))
    centre = (cx, cy, 0)
    triangles = [(centre, ring[k], ring[(k + 1) % len(ring)]) for k in range(len(ring))]
    count = coverage(triangles)
    # the fan around the centre is a proper partition only when each wedge is convex
    wedges_ok = all(
        (b[0] - cx) * (c[1] - cy) - (b[1] - cy) * (c[0] - cx) > 0
        for _, b, c in triangles
    )
    if not wedges_ok:
        continue
    check("fan covers its centre once, trial %d" % trial, count.get(((cx - 8) // 16, (cy - 8) // 16), 0) == 1)
    check("fan covers nothing twice, trial %d" % trial, max(count.values()) == 1)

# RECIPROCAL
# r1 depends only on m, so all 2^20 mantissas cover every a.
worst_low = 0.0
worst_high = 0.0
for mantissa in range(1 << 20, 1 << 21):
    r1 = m.reciprocal(mantissa)
    exact = 2.0 ** 37 / mantissa
    error = (r1 - exact) / exact
    worst_low = min(worst_low, error)
    worst_high = max(worst_high, error)
check("r1 relative error within 2^-14 of 2^(37-sh)/a", -7e-5 < worst_low and worst_high < 1e-5)
check("r1 of 3", m.reciprocal(3) == 87378)
check("seed table ends", m.seed(0) == 130055 and m.seed(63) == 65793)

# HAND-WORKED TRIANGLE
# (0,0,100) (64,0,200) (0,64,300): area 4096, sh 8, m 2^20, t 0, r0 130055,
# p 130055, e 132089, r1 131064, gx = 6400 r1 >> 13, gy = 12800 r1 >> 13
d = m.setup_details((0, 0, 100), (64, 0, 200), (0, 64, 300), 0, 0, 1000, 0, 0, 1)
check("hand area", d["area"] == 4096 and d["s"] == 1)
check("hand reciprocal", (d["sh"], d["t"], d["r0"], d["p"], d["e"], d["r1"]) == (8, 0, 130055, 130055, 132089, 131064))
check("hand normal", (d["nx"], d["ny"]) == (6400, 12800))
check("hand gradients", (d["GX"], d["GY"]) == (102393, 204787))
check("hand box", (d["i_lo"], d["i_hi"], d["j_lo"], d["j_hi"]) == (0, 3, 0, 3))
quads = m.setup_triangle((0, 0, 100), (64, 0, 200), (0, 64, 300), 0, 0, 1000, 0, 0, 1)
check("hand quad order", [q[0] for q in quads] == [0, 1, 8, 9])
# pixel (3,0) lies on the hypotenuse, whose edge is neither top nor left
check("hand coverage", [q[1] for q in quads] == [[True] * 4, [True, False, False, False],
                                                [True, False, False, False], [False] * 4])
# Z at (8,8) = 100 * 65536 + 102393 * 8 + 204787 * 8 = 9011040, so zi = 137
check("hand depth", quads[0][2][0] == 1137)

# Flipped winding gives the same pixels and depths
flipped = m.setup_triangle((0, 0, 100), (0, 64, 300), (64, 0, 200), 0, 0, 1000, 0, 0, 1)
check("winding independent", flipped == quads)

# ROUNDING
check("round half even down", m.round_half_even((2 << 16) + 0x8000) == 2)
check("round half even up", m.round_half_even((3 << 16) + 0x8000) == 4)
check("round negative tie", m.round_half_even(-(1 << 15)) == 0)
check("round negative", m.round_half_even(-(3 << 15)) == -2)
check("round below half", m.round_half_even((5 << 16) + 0x7FFF) == 5)

# DEPTH LIMITS
# pixel (0,0) is outside and its extrapolated depth is negative
low = m.setup_triangle((16, 0, 0), (64, 0, 5000), (16, 64, 5000), 0, 0, 0, 0, 0, 1)
check("depth limited at 0", low[0][1][0] is False and low[0][2][0] == 0)
far = m.setup_triangle((0, 0, 65535), (64, 0, 0), (0, 64, 0), 0, 0, 0xFFFFF0, 0, 0, 1)
check("depth limited at 0xFFFFFF", far[0][2][0] == 0xFFFFFF)
# a steep plane on a sliver drives the gradient to the limit
sliver = m.setup_details((0, 0, 0), (1023, 1, 65535), (1023, 0, 0), 0, 0, 0, 0, 0, 1)
check("gradient limited", abs(sliver["GY"]) == m.GRADIENT_LIMIT)

# SETUP DROPS
check("zero area dropped", m.setup_triangle((0, 0, 0), (32, 32, 0), (64, 64, 0), 0, 0, 0, 0, 0, 1) is None)
check("box between samples dropped", m.setup_triangle((9, 9, 0), (23, 9, 0), (9, 23, 0), 0, 0, 0, 0, 0, 1) is None)
check("disabled dropped", m.setup_triangle((0, 0, 0), (64, 0, 0), (0, 64, 0), 0, 0, 0, 0, 0, 0) is None)
check("outside the bin dropped", m.setup_triangle((0, 0, 0), (64, 0, 0), (0, 64, 0), 0, 0, 0, 1, 0, 1) is None)
clipped = m.setup_triangle((0, 0, 0), (1023, 0, 0), (0, 1023, 0), 0x100 - 512, 0, 0, 1, 0, 1)
check("clipped to the bin", [q[0] for q in clipped][-1] == 63 and len(clipped) == 64)

# DECODER
tris = m.decode_cluster([m.make_code(m.RESTART), m.make_code(m.RIGHT), m.make_code(m.LEFT),
                         m.make_code(m.BACK, 0), m.make_code(m.BACK, 9)], 10, 5)
check("decoder strip", [t[:3] for t in tris] == [(0, 1, 2), (2, 1, 3), (2, 3, 4), (4, 3, 0), (0, 3, 9)])
check("decoder keeps legal", not any(t[3] for t in tris))
tris = m.decode_cluster([m.make_code(m.BACK, 5)] + [m.make_code(m.RESTART)] * 3, 9, 4)
check("first code a back-reference", tris[0] == (0, 0, 5, True))
check("reference out of range", tris[3] == (6, 7, 8, False) and m.decode_cluster([0, 0, 0], 8, 3)[2][3])
tris = m.decode_cluster([m.make_code(m.RESTART)] * 23, 32, 23)
check("n saturates at 63", tris[20] == (60, 61, 62, True) and tris[21] == (63, 63, 63, True))
tris = m.decode_cluster([m.make_code(m.RESTART)] * 22 + [m.make_code(m.LEFT)], 32, 23)
check("saturated index after restarts", tris[22][:3] == (63, 63, 63))

# WHOLE UNIT
vertices = [(0, 0, 10), (64, 0, 10), (0, 64, 10), (64, 64, 10)]
codes = [m.make_code(m.RESTART), m.make_code(m.RIGHT)]
near = m.make_cluster(0, 0, 500, vertices, codes, 0x100, 0x03)
equal = m.make_cluster(0, 0, 500, vertices, codes, 0x200, 0x01)
bad = [m.make_header(0, 0, 0, 33, 2, 0x300, 0x01)] + [0] * 5 + [0]
stream = near + equal + bad + [m.frame_end_beat()] + [m.frame_end_beat()]
model = m.MtrModel()
vis = model.run(stream)
check("two frames read out", len(vis) == 1024)
word = vis[0] & ((1 << 64) - 1)
check("equal depth keeps the earlier ID", word == m.bank_word(510, 0x100))
check("bank 3 position", (vis[0] >> 192) == m.bank_word(510, 0x100))
check("bank 1 of quad 1", (vis[1] >> 64) & ((1 << 64) - 1) == m.bank_word(510, 0x101))
check("tile 1 clips the cluster away", vis[64] == m.readout_beat([m.bank_word(0xFFFFFF, 0)] * 4))
check("tile 2 cleared", vis[128] == m.readout_beat([m.bank_word(0xFFFFFF, 0)] * 4))
check("second frame cleared", set(vis[512:]) == {m.readout_beat([m.bank_word(0xFFFFFF, 0)] * 4)})
check("status", model.status() == [4, 2, 0, 0, 0, 0, 0, 0, 1])

model = m.MtrModel()
configs = [[m.reset_config(t) for t in range(8)]]
configs[0][0] = (1 << 16) | (0 << 8) | 5
model.run(near + [m.frame_end_beat()], configs)
check("moved bin drops everything", model.vis[0] == m.readout_beat([m.bank_word(0xFFFFFF, 0)] * 4))

for length_case, vc, tc in ((1 + 0 + 1, 0, 1), (1 + 9 + 2, 63, 63), (1 + 1 + 0, 1, 0)):
    check("cluster length %d %d" % (vc, tc), m.cluster_length(vc, tc) == length_case)

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
