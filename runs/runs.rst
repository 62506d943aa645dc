===========
Layout runs
===========

Each layout run that decided something has a row below and a record of its
own. Slack is at SS with OCV and uncertainty, with the parasitics and clocks
of the stage reached: placement estimates and ideal clocks before the tree,
global-route estimates and propagated clocks after it, and extracted
parasitics once routed. Hold is the worse of SS and FF from the tree on.
Overflow counts the tracks over the global router's adjusted capacity, and
DRC the router's violations. The row of the sign-off at RTL freeze takes its
slack from the sign-off command, and runs/signoff.csv keeps that run's
figures as ``signoff run --record`` wrote them.

=====================  ================  ========  ========  =========  ========  =====  ======================
Run                    Stage reached     WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=====================  ================  ========  ========  =========  ========  =====  ======================
First full placement   placed, stitched  -89.4     -1,156    35.6       --        --     58,055 core, 32,421
                                                                                         cells and macros
Synthesis at high      placed, stitched  -39.8     -568      34.7       --        --     57,594 core, 32,144
effort                                                                                   cells and macros
Setup repair at        placed, repaired  33.3      0         35.3       --        --     57,594 core, 32,309
placement                                                                                cells and macros
First global routing   global routes,    30.9      0         10.2       1,003     --     57,594 core, 32,778
                       repaired                                                          cells and macros
Channels kept free in  global routes,    23.5      0         10.6       5         --     57,440 core, 32,583
global placement       repaired                                                          cells and macros
First routed layout    routed, filled,   33.7      0         9.3        5         0      57,440 core, 32,583
                       streamed                                                          cells and macros
Second routed layout   routed, filled,   32.5      0         9.8        7         0      57,440 core, 32,639
                       streamed                                                          cells and macros
Sign-off at RTL        routed, filled,   42.4      0         9.1        10        0      58,044 core, 32,653
freeze, clean rebuild  streamed, signed                                                  cells and macros
                       off
Sign-off on the 3:2    routed, filled,   45.7      0         7.9        2         0      57,926 core, 32,891
die, clean rebuild     streamed, signed                                                  cells and macros
                       off
Late ECO, third        late layout,      -104.7    --        5.7        --        0      210 cells added, 7
trial (B2)             routed, own                                                       removed, 0 moved
                       timing
Late ECO, fourth       late layout,      34.9      0         7.6        --        0      233 cells added, 7
trial (E3)             routed, own                                                       removed, 0 moved
                       timing
Late ECO sign-off,     late layout,      45.6      0         8.3        --        0      233 cells added, 7
fourth trial (E3)      sign-off run,                                                     removed, 0 moved
                       mutants open
Release 1.0, clean     both revisions,   45.7,     0         7.9, 8.3   2         0      57,926 core; late
rebuild                release run       45.6                                            233 cells added
Release 1.1, clean     both revisions,   45.7,     0         7.9, 8.3   2         0      57,926 core; late
rebuild                release run,      45.6                                            233 cells added
                       both signed off
Gated netlist, T1      routed, filled,   32.8      0         7.5        --        0      55,719 core; clock
                       streamed, own                                                     report fails
                       timing
Gated netlist, T3      routed, own       32.7      0         2.5        --        0      55,719 core; sign-off
                       timing, partial                                                   slew fails on scan
                       sign-off                                                          enable
Gated netlist, T5      routed, late      26.6      0         6.0        --        0      55,579 core; clock
                       layout, partial                                                   report fails
                       sign-off
Gated netlist, T8      routed, late      28.2      0         8.5, 5.4   1         0      55,579 core; late
                       layout, partial                                                   243 cells added
                       sign-off
Gated netlist, T9      routed, late      27.7,     0         6.3, 6.3   9         0      56,063 core; late
                       layout, own       22.5                                            239 cells added
                       timing
Release 2.0 records,   both revisions,   48.9,     0         9.7, 7.1   9         0      58,250 die; both
T9                     sign-off with                                                     SIGNOFF PASS
                       --record
Run-break gate check,  scratch copy,     27.7      0         24.0 (SS)  --        --     58,250 die; 1 buffer
release 2.0 layout     own timing,                                                       added, check fails at
                       check fails                                                       a 250 ps reserve
Spare base, trial 1    routed, partial   32.1      0         9.2        --        0      58,624 die; metal
                       metal sign-off                                                    sign-off fails on a
                                                                                         scan enable loop
Spare base, trial 2    routed, both      -11.5,    --        5.5        --        0      58,624 die; late
                       late layouts      -6.3                                            class_scaled paths
                                                                                         miss
Spare base, trial 3    routed, both      34.2;     0         7.5; 6.4,  9         0      58,624 die; all-layer
                       late layouts,     31.2,               7.8                         231 added, metal 0
                       partial metal     25.8
                       sign-off
Release 2.1 records    three revisions,  26.1,     0         8.5, 6.3,  5         0      58,623 die; three
                       sign-off with     26.1,               8.5                         revisions SIGNOFF
                       --record          26.1                                            PASS
Clock aim trial T2,    routed, own       29.9      0         9.5, 8.2   --        0      58,623 die; clock
spare base             timing, clock                                                     report passes at
                       report                                                            286.9 ps insertion
Release 2.1 records,   three revisions,  41.4,     0         9.0, 6.5,  6         0      58,623 die; three
second base            sign-off with     41.0,               9.5                         revisions SIGNOFF
                       --record          35.1                                            PASS, every own
                                                                                         check passes
=====================  ================  ========  ========  =========  ========  =====  ======================
