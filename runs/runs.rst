Run table
=========

Figures are at the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns of
setup uncertainty, and hold at the fast corner. Clocks are ideal until the
clock tree is built. "GR" is the global-route estimate made from the placed
database. Rows of the stage "sign-off" are read from ``signoff run`` on the
routed database with its own extraction: setup at the slow corner, hold at
the worst corner, DRC from the kit's deck, and placed cells without fill.
A commit of "none" marks a run
made on files that were changed before they were committed, and which cannot
be repeated from the history, and "HEAD" the commit that adds the row.
"sign-off (1)" is a run of the electrical check alone, "LVS" of sign-off's LVS check alone. "GR trial" is the outline trial, a global route of the placement with
ideal clocks. "sign-off (7)" is a run of seven of sign-off's checks (``--only``), "sign-off (4)"
of four (slack, clocks, electrical, antenna), "sign-off (3)" of three (slack,
electrical, antenna). "DRC extra" is sign-off's DRC
check alone (``--only drc``) with the kit's extra rules: drc-11-extra on the
top's GDS of run release-11b-top, eco-12-drc on that of run eco-12a.

========================= ======= ============ ========= ========= ========= ========== ============ ========== ===================
run                       commit  stage        WNS (ns)  TNS (ns)  hold (ns) overflow   DRC          cells      std-cell area (um2)
========================= ======= ============ ========= ========= ========= ========== ============ ========== ===================
band-synth-4taps          622ddfd synthesis    n/a       n/a       n/a       n/a        n/a          31,395     n/a
band-place-congested      none    placement    n/a       n/a       n/a       1,757 (GR) not routed   n/a        n/a
band-place                a1cd8c7 placement    +0.092    0.000     +0.51     0 (GR)     not routed   24,962     327,027
band-place (GR timing)    a1cd8c7 global route -1.03     -49.6     n/a       0          not routed   24,962     327,027
top-place-scan-en-clock   none    placement    -6.964    -9,214    n/a       n/a        not routed   25,049     413,718
top-place                 a1cd8c7 placement    -0.388    -0.62     +0.44     0 (GR)     not routed   25,017     408,198
top-place (GR timing)     a1cd8c7 global route -5.13     -87.2     n/a       0          not routed   25,017     408,198
band-place-fixed          114a4d6 placement    +0.115    0.000     +0.52     0 (GR)     not routed   25,303     329,364
band-place-fixed (GR)     114a4d6 global route -0.693    -17.1     n/a       0          not routed   25,303     329,364
top-place-fixed           114a4d6 placement    -5.892    -56.95    n/a       n/a        not routed   25,478     419,036
top-place-squares         d721deb placement    -2.820    -27.41    +0.40     0 (GR)     not routed   26,231     435,881
top-place-squares (GR)    d721deb global route -6.576    -115.5    n/a       0          not routed   26,231     435,881
top-place-reverted        6e314fd placement    -0.895    -2.865    +0.41     0 (GR)     not routed   25,085     410,060
top-place-reverted (GR)   6e314fd global route -1.430    -57.8     n/a       0          not routed   25,085     410,060
top-place-links           8734c68 placement    +1.442    0.000     +0.465    0 (GR)     not routed   26,106     435,806
top-place-links (GR)      8734c68 global route -0.081    -0.133    n/a       0          not routed   26,106     435,806
band-cts                  8734c68 clock tree   +0.108    0.000     +0.080    n/a        not routed   n/a        n/a
band-route                8734c68 sign-off     -0.993    -5.06     +0.012    0          0            26,345     358,378
band-eco                  934e7b1 sign-off     -0.934    -3.494    +0.027    0          0            26,695     364,041
top-place-channels        f7517f6 placement    +1.169    0.000     n/a       n/a        not routed   26,021     435,324
top-cts                   f7517f6 clock tree   +0.306    0.000     +0.011    not conv.  not routed   n/a        n/a
band-eco-est              none    sign-off     -0.027    -0.103    +0.082    0          0            n/a        362,850
top-grt-nondr             none    global route n/a       n/a       n/a       0          not routed   n/a        n/a
top-grt                   373ea3f global route +0.715    0.000     -0.117    0          not routed   n/a        n/a
top-route                 3db2d77 routed       -1.436    -12.80    -0.239    0          0            n/a        n/a
top-antenna               3db2d77 antenna      n/a       n/a       n/a       0          stalled      n/a        n/a
top-eco-1                 3db2d77 ECO          -0.941    -2.800    +0.023    0          0            n/a        n/a
band-eco2                 844860d sign-off     -0.020    -0.020    +0.072    0          0            26,578     363,216
top-final                 a0a83c8 sign-off     -1.204    -6.604    +0.068    0          8 (M4.d)     n/a        n/a
top-rc-preview            96c8077 sign-off (7) -1.024    -23.68    -0.189    0          not run      n/a        n/a
band-rc                   828ea40 sign-off     +0.083    0.000     +0.075    0          0            26,591     363,760
top-next-cts-stop         00d3bf8 clock tree   stopped   n/a       n/a       n/a        not routed   n/a        n/a
top-next (GR)             4245ddf global route -0.113    -0.299    +0.069    0          not routed   n/a        n/a
top-next (routed)         4245ddf routed       -0.256    -2.212    +0.015    0          0            n/a        n/a
top-next-routed           6d82f6f sign-off (4) -0.256    -0.871    met       0          not run      n/a        n/a
top-next-eco1             none    sign-off     -1.717    -51.99    -0.516    0          0            n/a        n/a
top-next-200              bca32f5 sign-off (4) -1.737    -20.16    -0.468    0          not run      n/a        n/a
top-next-eco2             f564bb7 sign-off     -0.530    -2.95     -0.378    0          0            30,445     533,624
top-next                  1013705 sign-off     -0.566    -2.99     +0.070    0          0            30,460     533,869
top-o0                    none    GR trial     +0.979    0.000     n/a       0          not routed   n/a        n/a
top-o1                    none    GR trial     -0.338    -0.338    n/a       0          not routed   n/a        n/a
top-o2                    none    GR trial     -0.724    -1.133    n/a       0          not routed   n/a        n/a
top-o3                    none    GR trial     -0.590    -7.912    n/a       0          not routed   n/a        n/a
top-o4                    4f431fa GR trial     -1.080    -4.833    n/a       0          not routed   n/a        n/a
band-rc-trial             none    GR trial     -0.861    -29.95    n/a       0          not routed   n/a        n/a
band-e200                 none    GR trial     -2.128    -149.8    n/a       67         not routed   n/a        n/a
band-e150                 none    GR trial     -4.589    -315.8    n/a       2,719      not routed   n/a        n/a
top-clock-stock           04a78f2 clock tree   -0.147    -0.355    +0.076    n/a        not routed   n/a        n/a
top-clock                 ef975db clock tree   +1.420    0.000     +0.077    n/a        not routed   n/a        n/a
top-antenna-fix           b261abf antenna      n/a       n/a       n/a       0          0            n/a        n/a
top-close                 527e1a6 sign-off     +1.844    0.000     +0.013    0          0            29,157     503,990
band-next-first           none    sign-off     +0.114    0.000     +0.027    0          0            n/a        363,590
band-next                 3b36c33 sign-off     +0.114    0.000     +0.003    0          0            26,572     363,610
top-fix                   e01f3f5 sign-off     +1.844    0.000     +0.013    0          0            29,160     504,020
top-fix-electrical        afa2060 sign-off (1) n/a       n/a       n/a       n/a        n/a          n/a        n/a
top-rebuild               737ddfa sign-off     +1.687    0.000     +0.081    0          0            29,282     506,180
release-band              79dd55a sign-off     +0.114    0.000     +0.003    0          0            26,572     363,610
release-top               79dd55a sign-off     +1.687    0.000     +0.081    0          0            29,282     506,180
band-t1                   none    GR trial     -7.069    -973.4    n/a       22,470     not routed   n/a        n/a
band-t2                   none    GR trial     -10.373   -1,875    n/a       19,927     not routed   n/a        n/a
band-t3                   f7ce504 GR trial     -1.049    -14.21    n/a       0          not routed   n/a        n/a
top-t1                    none    GR trial     -0.221    -1.668    n/a       0          not routed   n/a        n/a
top-t2                    b487bbd GR trial     +1.046    0.000     n/a       0          not routed   n/a        n/a
band-t3-build             f7ce504 sign-off     -0.458    -1.471    -0.035    0          0            n/a        364,450
band-11                   c721bd2 sign-off     +0.005    0.000     +0.083    0          0            26,701     363,673
top-11                    b487bbd sign-off     +1.919    0.000     +0.080    0          0            28,859     498,470
release-11-band           617c831 sign-off     +0.005    0.000     +0.083    0          0            26,701     363,673
release-11-top            617c831 sign-off     +2.144    0.000     +0.081    0          0            28,875     497,049
release-11b-band          0b0b9ad sign-off     +0.005    0.000     +0.083    0          0            26,701     363,673
release-11b-top           0b0b9ad sign-off     +2.144    0.000     +0.081    0          0            28,875     497,049
eco-12a                   none    sign-off     +2.154    0.000     +0.082    0          0            28,908     497,481
eco-12                    none    sign-off     +2.154    0.000     +0.082    0          0            28,908     497,481
drc-11-extra              0b0b9ad DRC extra    n/a       n/a       n/a       n/a        0            n/a        n/a
release-12-band           c753087 sign-off     +0.005    0.000     +0.083    0          0            26,701     363,673
release-12-top            c753087 sign-off     +2.144    0.000     +0.081    0          0            28,875     497,049
release-12-eco            c753087 sign-off     +2.154    0.000     +0.082    0          0            28,908     497,481
eco-12-drc                none    DRC extra    n/a       n/a       n/a       n/a        0            n/a        n/a
band-13-t1                331e040 global route -0.408    -1.145    +0.068    0 (GR)     not routed   n/a        n/a
band-13-t2                331e040 global route +0.003    0.000     +0.081    0 (GR)     not routed   n/a        n/a
band-13a                  331e040 clock tree   +0.162    0.000     +0.080    n/a        not routed   n/a        n/a
band-13c                  f18c808 global route -0.030    -0.048    +0.088    0 (GR)     not routed   n/a        n/a
band-13                   6aeeafd sign-off     +0.126    0.000     +0.081    0          0            27,396     375,679
band-13-reroute           none    LVS          n/a       n/a       n/a       n/a        n/a          n/a        n/a
top-13-t1                 331e040 global route +0.096    0.000     +0.080    0 (GR)     not routed   n/a        n/a
top-13                    7aad446 detailed     +2.101    0.000     +0.078    0          0 (router)   n/a        n/a
top-13-s3                 none    ECO round    n/a       n/a       n/a       0          0 (router)   n/a        n/a
top-13b                   709fbbf detailed     +2.075    0.000     +0.062    0          0 (router)   n/a        n/a
top-13c                   7eb0fc1 global route +1.777    0.000     +0.081    0          not routed   n/a        n/a
top-13c                   7eb0fc1 detailed     +2.178    0.000     +0.068    0          0 (router)   n/a        n/a
top-13c                   7eb0fc1 sign-off     +2.066    0.000     +0.081    0          0            30,554     540,729
top-13d                   7eb0fc1 sign-off (3) +2.253    0.000     +0.080    0          not read     n/a        n/a
top-13d2                  7eb0fc1 sign-off (3) +2.251    0.000     +0.087    0          not read     n/a        n/a
top-13e                   none    sign-off (3) +2.034    0.000     +0.079    0          not read     n/a        n/a
release-13-band           7eb0fc1 sign-off     +0.098    0.000     +0.081    0          0            27,387     375,604
release-13-top            7eb0fc1 sign-off     +2.102    0.000     +0.080    0          0            30,458     538,215
handoff-13                f605154 hand-off     +0.098    n/a       +0.081    n/a        n/a          n/a        n/a
spares-13                 e3ed1cc spare check  n/a       n/a       n/a       n/a        n/a          n/a        n/a
pin-access-13             193638c pin access   n/a       n/a       n/a       n/a        n/a          n/a        n/a
eco-goals-12              50b4568 ECO goals    n/a       n/a       n/a       n/a        n/a          n/a        n/a
top-131-t1                41df01b placement    n/a       n/a       n/a       n/a        not routed   n/a        n/a
hold-131                  890b955 hold stage   n/a       n/a       n/a       n/a        0 (router)   n/a        n/a
release-131-band          890b955 sign-off     +0.098    0.000     +0.081    0          0            27,387     375,604
release-131-top           890b955 sign-off     +2.264    0.000     +0.082    0          0            31,134     544,270
release-14-band           ce56b2e sign-off     +0.098    0.000     +0.081    0          0            27,387     375,604
release-14-top            2e82936 sign-off     +2.329    0.000     +0.090    0          0            31,028     542,823
band-141-base             cdf59f4 flow         +0.085    0.000     +0.081    0          0 (router)   n/a        n/a
top-141-base              cdf59f4 flow         +2.329    0.000     +0.082    0          0 (router)   n/a        n/a
release-141-band          8575572 sign-off     +0.237    0.000     +0.072    0          0            27,579     376,780
top-141a                  486f54a flow         +2.273    0.000     +0.086    0          0 (router)   32,076     n/a
release-141-top           8575572 sign-off     +2.273    0.000     +0.086    0          0            32,076     551,068
========================= ======= ============ ========= ========= ========= ========== ============ ========== ===================

The cell counts of synthesis include the flow's buffers and the macros. The
placed counts are instances of the placed database without the partitions.
The partition synthesized with NUM_TAPS = 3 has 26,496 cells, of which 4,678
are buffers that ABC inserts, and the top's own logic 23,113 cells with 1,285
such buffers.

Records
-------

- *Partition tap count* (band-synth-4taps)
- *Partition placement* (band-place-congested, band-place)
- *Top placement* (top-place-scan-en-clock, top-place, top-place-fixed, top-place-squares, top-place-reverted, top-place-links, top-place-channels, top-cts)
- *Partition back end* (band-cts, band-route, band-eco, band-eco-est, band-eco2, band-rc, band-next-first, band-next)
- *Top back end* (top-grt-nondr, top-grt, top-route, top-antenna, top-eco-1, top-final, top-crossings, scan-top, flat-top, top-rc-preview, top-next-cts-stop, top-next and its ECO variants)
- *Top outline* (top-o0 to top-o4, band-rc-trial, band-e200, band-e150)
- *Top clock trunk* (top-clock-stock, top-clock)
- *sky130 reference synthesis* (sky130-synth-abc, sky130-ref)
- *Sustained workload on both kits* (workload-compare, workload-compare-2)
- *Top closure build* (top-close, top-antenna-fix, top-fix, top-fix-electrical, top-rebuild)
- *Release 1.0* (release-band, release-top)
- *Release 1.1 outline* (band-t1 to band-t3, top-t1, top-t2, band-t3-build, band-11, top-11)
- *Release 1.1* (release-11-band, release-11-top, release-11b-band, release-11b-top)
- *Release 1.2 ECO* (eco-12a, eco-12, eco-12-drc, drc-11-extra, release-12-band, release-12-top, release-12-eco)
- *Release 1.3 base* (band-13-t1, band-13-t2, band-13a, band-13c, band-13, band-13-reroute, top-13-t1, top-13, top-13-s3, top-13b, top-13c, top-13d, top-13d2, top-13e, release-13-band, release-13-top)
- *Release 1.3.1* (handoff-13, spares-13, top-131-t1, hold-131, release-131-band, release-131-top)
- *Release 1.4* (release-14-band, release-14-top, reg-crossing, reset-window-probe)
- *Release 1.4.1* (band-141-base, top-141-base, release-141-band, top-141a, release-141-top)
- *Lindau-IRC verification plan* (pin-access-13, eco-goals-12)
