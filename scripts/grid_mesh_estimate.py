# ============================================================================
# grid_mesh_estimate.py: strap-share drop of one feed square
# ============================================================================

import numpy as np, sys
def drop(w7, p6, w6=0.288, J=3.12e-6, a=40.96, p7=5.12, y6=0.0, via6=8.2, cuts=None):
    r6, r7 = 0.3796, 0.4010          # ohm/sq
    xs = np.arange(-a/2, a/2+1e-6, p7)          # M7 strap x, feed at x=0
    ys = np.arange(-a/2, a/2+1e-6, 0.54)        # rail positions along M7
    m6 = [y for y in np.arange(-a/2 + ((y6 + a/2) % p6), a/2+1e-6, p6)]
    ys = np.unique(np.round(np.concatenate([ys, m6, [0.0]]), 4))
    idx = {}
    n = 0
    for x in xs:
        for y in ys:
            idx[('7', round(x,4), y)] = n; n += 1
    for y in m6:
        for x in xs:
            idx[('6', round(x,4), round(y,4))] = n; n += 1
    rows, cols, vals = [], [], []
    def g(i, j, c):
        rows.extend([i, j, i, j]); cols.extend([i, j, j, i]); vals.extend([c, c, -c, -c])
    for x in xs:
        half = 0.5 if abs(abs(x) - a/2) < 1e-6 else 1.0
        for y0, y1 in zip(ys[:-1], ys[1:]):
            g(idx[('7', round(x,4), y0)], idx[('7', round(x,4), y1)], half * w7 / (r7 * (y1 - y0)))
    nc = cuts or (int((w7 - 0.032) / 0.08) + 1) * (int((w6 - 0.032) / 0.08) + 1)
    for y in m6:
        yy = round(y, 4)
        half6 = 0.5 if abs(abs(y) - a/2) < 1e-6 else 1.0
        for x0, x1 in zip(xs[:-1], xs[1:]):
            g(idx[('6', round(x0,4), yy)], idx[('6', round(x1,4), yy)], half6 * w6 / (r6 * (x1 - x0)))
        for x in xs:
            g(idx[('6', round(x,4), yy)], idx[('7', round(x,4), yy)], nc / via6)
    G = np.zeros((n, n))
    np.add.at(G, (np.array(rows), np.array(cols)), np.array(vals))
    I = np.zeros(n)
    for x in xs:
        wx = p7 / 2 if abs(abs(x) - a/2) < 1e-6 else p7
        for k, y in enumerate(ys):
            y0 = ys[k-1] if k else y
            y1 = ys[k+1] if k < len(ys)-1 else y
            I[idx[('7', round(x,4), y)]] -= J * wx * (y1 - y0) / 2
    f = idx[('7', 0.0, 0.0)]
    keep = [i for i in range(n) if i != f]
    Gk = G[np.ix_(keep, keep)]
    v = np.linalg.solve(Gk, I[keep])
    return -v.min(), -I.sum()
if __name__ == "__main__":
  for w7 in (0.288, 0.544):
      for p6 in (2.70, 3.78, 4.86, 5.94, 1e3):
          for y6 in (0.0, p6/2 if p6 < 100 else 0):
              d, i = drop(w7, p6, y6=y6)
              print(f"w7 {w7} p6 {p6:7.2f} y6 {y6:5.2f}  feed {i*1e3:5.2f} mA  drop {d*1e3:6.2f} mV")
