Runs
====

Each run that decided something has a short record in this folder. The table
lists every such run of the full design (LANES = 6), newest last. Setup is
at SS with the parasitics of the stage, hold at FF, and area is standard-cell
area without macros.

===  ==========  ===========  ========  =========  ========  ========  =====  ==========  ==========================
run  commit      stage        WNS (ps)  TNS (ps)   hold      overflow  DRC    area (um2)  record
===  ==========  ===========  ========  =========  ========  ========  =====  ==========  ==========================
1    8da7650     synthesis    +1        0          n/a       n/a       n/a    9,556       ``synthesis.rst``
2    b085a71     placement    -216      -109,000   n/a       n/a       n/a    n/a         ``placement.rst``
3    b085a71     placement    -14.8     -97.8      -6.5      0 (est.)  n/a    12,650      ``placement.rst``
===  ==========  ===========  ========  =========  ========  ========  =====  ==========  ==========================
