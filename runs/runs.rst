===========
Layout runs
===========

Each layout run that decided something has a row below and a record of its
own. Slack is at SS with placement parasitics, ideal clocks, OCV and
uncertainty. Overflow and DRC count wait for routing.

=====================  ================  ========  ========  =========  ========  =====  ======================
Run                    Stage reached     WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=====================  ================  ========  ========  =========  ========  =====  ======================
First full placement   placed, stitched  -89.4     -1,156    35.6       --        --     58,055 core, 32,421
                                                                                         cells and macros
Synthesis at high      placed, stitched  -39.8     -568      34.7       --        --     57,594 core, 32,144
effort                                                                                   cells and macros
=====================  ================  ========  ========  =========  ========  =====  ======================
