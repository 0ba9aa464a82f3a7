..
   ----------------------------------------------------------------------------
   README.rst
   Table of layout runs
   ----------------------------------------------------------------------------

====
Runs
====

Each row is one run of the flow that decided something, and its record is
the ``.rst`` file of the same number. Timing is at the slow corner after
detailed placement, with ideal clocks and placement parasitics, and rests on
the typical-only SRAM view, so the SRAM paths are estimates. After the clock
tree (stage ``tree``) the clocks are propagated, and hold is the worse of the
slow and fast corners. At global route (``grt``) the timing uses the
router's estimates and the overflow is in tracks after repair. After
detailed route (``route``) the wires are extracted and DRC is the router's
count of violations. At ``sign-off`` the figures are the sign-off command's,
with DRC from its deck.

The runs are listed below.

===  ========  ============  =====  =========  ========  =========  =========  ========  ===  ==========
Run  Flow      RTL           Depth  Stage      WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC  Area (um2)
===  ========  ============  =====  =========  ========  =========  =========  ========  ===  ==========
001  87f277f   ca3abb3       4      placement  +57.8     0          +21.8      --        --   11,934
001  87f277f   ca3abb3       6      placement  +63.9     0          +22.0      --        --   12,675
002  a6d27dd   working tree  6      placement  -91.6     -2,202.2   +21.7      --        --   12,643
002  436ce48   working tree  6      placement  +37.6     0          +21.7      --        --   12,674
003  87f277f   ca3abb3       6      placement  +63.9     0          +22.0      --        --   12,675
004  46dac54   7dfac54       6      placement  +36.3     0          +21.7      --        --   12,681
005  491fb13   7dfac54       6      placement  +36.3     0          +21.7      --        --   12,681
006  3549197   d6895fc       6      placement  -84.3     -658.1     +21.8      --        --   12,688
007  1601051   d6895fc       6      tree       +39.9     0          +9.9       --        --   12,894
008  18ab620   37b16e9       6      placement  +66.9     0          +21.9      --        --   12,675
008  18ab620   37b16e9       6      tree       +51.9     0          +10.4      --        --   12,841
009  69e5332   69e5332       6      placement  +100.0    0          +21.9      --        --   13,016
010  728a54b   7fa2ddb       6      tree       +31.3     0          +7.4       --        --   12,959
010  728a54b   7fa2ddb       6      grt        +54.3     0          +7.8       0         --   13,074
010  728a54b   7fa2ddb       6      route      +81.9     0          +7.9       0         0    13,074
010  trial     7fa2ddb       6      sign-off   +41.9     0          +3.5       0         0    13,074
010  728a54b   7fa2ddb       6      sign-off   +72.2     0          +8.2       0         0    13,074
011  8d15885   69e5332       6      tree       +8.3      0          +5.6       --        --   --
011  8d15885   69e5332       6      grt        +25.2     0          +9.9       0         --   --
011  8d15885   69e5332       6      route      +43.9     0          +9.1       --        0    --
011  8d15885   69e5332       6      sign-off   +37.1     0          +9.3       --        0    --
012  549a0a9   75e5c47       6      placement  +50.2     0          +18.0      --        --   13,101
012  549a0a9   75e5c47       6      tree       +42.2     0          +10.2      --        --   --
012  549a0a9   75e5c47       6      grt        +16.6     0          +8.9       0         --   --
012  549a0a9   75e5c47       6      route      +46.4     0          +10.0      --        0    --
012  c54d106   75e5c47       6      sign-off   +57.3     0          +9.4       --        0    13,217
013  7b6338c   ECO A         6      route      +51.7     0          +4.8       --        0    --
013  7b6338c   ECO A and B   6      route      +39.5     0          +4.8       --        0    --
014  28fa607   75e5c47       6      sign-off   +63.9     0          +11.4      --        0    13,232
014  28fa607   ECO A and B   6      sign-off   +52.9     0          +6.4       --        0    13,247
015  84c1fa5   f4bdebb       6      placement  +68.0     0          +17.6      --        --   13,136
015  84c1fa5   f4bdebb       6      tree       +23.4     0          +7.7       --        --   13,229
015  84c1fa5   f4bdebb       6      grt        +66.7     0          +5.3       0         --   13,376
015  84c1fa5   f4bdebb       6      route      +78.1     0          +10.3      --        0    13,393
016  84c1fa5   ECO A         6      route      +74.2     0          --         --        0    --
017  84c1fa5   ECO A and B   6      route      +53.4     0          --         --        0    --
018  4ce1727   4ce1727       6      sign-off   +87.2     0          +13.7      --        0    13,245
018  4ce1727   ECO A         6      sign-off   +87.5     0          +13.4      --        0    13,246
018  4ce1727   ECO A and B   6      sign-off   +82.3     0          +12.2      --        0    13,250
019  39c57cc   f4bdebb       6      placement  +63.9     0          +17.7      --        --   13,135
019  39c57cc   f4bdebb       6      tree       +31.4     0          +8.3       --        --   13,246
019  39c57cc   f4bdebb       6      grt        +33.0     0          +8.8       2         --   13,409
019  39c57cc   f4bdebb       6      route      +57.0     0          +15.1      --        --   --
019  3d5fa24   f4bdebb       6      route      +90.6     0          +15.1      --        0    13,433
019  2e05562   f4bdebb       6      grt        +59.7     0          --         3         --   --
019  2e05562   f4bdebb       6      route      +80.6     0          +15.3      --        0    13,448
019  a1720f0   f4bdebb       6      tree       +57.2     0          +4.0       --        --   13,247
019  a1720f0   f4bdebb       6      grt        +42.7     0          +4.1       0         --   13,381
019  a1720f0   f4bdebb       6      route      +91.3     0          +15.1      --        0    13,401
020  a1720f0   f4bdebb       6      placement  +30.5     0          +17.6      --        --   13,135
020  a1720f0   f4bdebb       6      grt        +42.7     0          +4.1       0         --   13,381
020  a1720f0   f4bdebb       6      route      +91.3     0          +15.1      --        0    13,401
020  a1720f0   f4bdebb       6      sign-off   +86.4     0          +14.6      --        0    13,401
020  a1720f0   ECO A         6      sign-off   +79.9     0          +14.6      --        0    --
020  a1720f0   ECO A and B   6      sign-off   +76.0     0          +14.6      --        0    --
021  f27fe3e   f4bdebb       6      sign-off   +89.0     0          +14.3      --        0    13,411
022  68928d7   f4bdebb       6      placement  +30.5     0          +17.6      --        --   13,135
022  68928d7   f4bdebb       6      grt        +37.8     0          +10.0      0         --   13,395
022  68928d7   f4bdebb       6      route      +90.6     0          +15.1      --        0    13,411
022  68928d7   f4bdebb       6      sign-off   +89.0     0          +14.3      --        0    13,411
022  68928d7   ECO A         6      sign-off   +88.8     0          +14.3      --        0    --
022  68928d7   ECO A and B   6      sign-off   +85.4     0          +14.1      --        0    --
023  a9f28b8   f4bdebb       6      placement  +33.1     0          +17.4      --        --   13,239
023  a9f28b8   f4bdebb       6      grt        +61.1     0          +9.7       1         --   13,481
023  a9f28b8   f4bdebb       6      route      +90.5     0          +15.1      --        0    13,500
023  a9f28b8   f4bdebb       6      sign-off   +96.9     0          +14.5      --        --   13,500
023  872fcb4   ECO A         6      sign-off   +59.8     0          +14.5      --        --   --
023  872fcb4   ECO A and B   6      sign-off   +76.5     0          +14.5      --        --   --
024  92d21c8   ECO C         6      sign-off   +33.7     0          +14.5      --        --   --
025  96a25ed   f4bdebb       6      placement  +33.1     0          +17.4      --        --   13,239
025  96a25ed   f4bdebb       6      grt        +61.1     0          +9.7       1         --   13,481
025  96a25ed   f4bdebb       6      route      +90.5     0          +15.1      --        0    13,500
025  96a25ed   f4bdebb       6      sign-off   +96.9     0          +14.5      --        0    13,500
025  96a25ed   ECO A         6      sign-off   +59.8     0          +14.5      --        0    --
025  96a25ed   ECO A and B   6      sign-off   +76.5     0          +14.5      --        0    --
025  96a25ed   ECO C         6      sign-off   +33.7     0          +14.5      --        0    --
026  d427ead   f4bdebb       6      sign-off   +96.9     0          +14.5      --        0    13,500
026  d427ead   ECO A         6      sign-off   +59.8     0          +14.5      --        0    --
026  d427ead   ECO A and B   6      sign-off   +76.5     0          +14.5      --        0    --
026  d427ead   ECO C         6      sign-off   +33.7     0          +14.5      --        0    --
027  07d1fcc   f4bdebb       6      sign-off   +96.9     0          +14.5      --        0    13,500
027  07d1fcc   ECO A, mend   6      sign-off   +59.6     0          +14.5      --        0    --
027  07d1fcc   B and mend    6      sign-off   +76.9     0          +14.5      --        0    --
027  07d1fcc   ECO C         6      sign-off   +31.9     0          +14.5      --        0    --
028  07fdf18   07fdf18       6      route      +91.7     0          --         --        --   --
028  07fdf18   ECO C         6      route      -101.7    --         --         --        --   --
028  5754ea3   f4bdebb       6      route      +86.0     0          --         --        --   --
028  5754ea3   07fdf18       6      route      +66.8     0          --         --        --   --
028  5754ea3   ECO C         6      route      -4.4      --         --         --        --   --
029  fdd899f   07fdf18       6      sign-off   +81.1     0          +14.5      --        0    13,519
029  fdd899f   ECO A         6      sign-off   +79.6     0          +14.5      --        0    --
029  fdd899f   ECO A and B   6      sign-off   +78.7     0          +14.5      --        0    --
029  fdd899f   ECO C         6      sign-off   +17.4     0          +14.5      --        0    --
===  ========  ============  =====  =========  ========  =========  =========  ========  ===  ==========

Area is the standard cells with taps plus the SRAMs, from ``report_design_area``.
Depth is SKEW_DEPTH, given to synthesis as ``RTL_PARAMETERS=SKEW_DEPTH=6``
where it is 6.

The worst paths of the timing budgets after placement are listed below, at
the slow corner with ideal clocks, as slack and arrival in ps. Arrivals
count from the launching edge, and the pin paths include the 470 ps north
input delay.

================================  ===============  ===============  =========
Budget                            Run 006          Run 008          Limit
================================  ===============  ===============  =========
Conflict loop                     -84.3, 1,201.0   +66.9, 1,042.1   800
Grant to bank registers (R9)      +168.9, 921.8    +196.5, 882.2    1,000
Pins to scheduler (R5)            +288.6, 811.0    +230.6, 868.5    470 + 671
Farthest SRAM to mask port (R11)  +469.3, 639.3    +453.6, 654.5    --
================================  ===============  ===============  =========

