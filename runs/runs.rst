Runs
====

One row per run that reached a stage. Slack is at the slow corner (1.08 V, 125 C) with the
functional constraints. Until the clock tree is built, clocks are ideal and hold is not
measured (n/m). Overflow and router DRC are given once a run reaches global or detailed
routing. Area is the standard-cell area of the level, without macros.

=============  ========  ========  ==============  =======  =======  =====  ========  =====  ============
run            commit    level     stage           WNS ns   TNS ns   hold   overflow  DRC    area um2
=============  ========  ========  ==============  =======  =======  =====  ========  =====  ============
synth-l8       038527e   psf_part  synthesis       -1.045   -124.6   n/m    --        --     732,121
place-l8       038527e   psf_part  placement       -0.78    -0.94    n/m    --        --     n/r
place-l8       038527e   psf_top   placement       -0.59    -0.89    n/m    --        --     n/r
synth-l4       42cee86   psf_part  synthesis       -1.014   n/r      n/m    --        --     592,257
place-l4-1     42cee86   psf_part  placement       -1.03    -28.07   n/m    --        --     n/r
place-l4-2     e3267f8   psf_part  placement       +0.15    0.00     n/m    --        --     see record
place-l4-2     e3267f8   psf_top   placement       +0.33    0.00     n/m    --        --     see record
=============  ========  ========  ==============  =======  =======  =====  ========  =====  ============

n/r: not recorded by that run. The synthesis slack is with ideal clocks and wires estimated
from fan-out, before any repair; the synthesis tool's own layout estimate for synth-l4 was
+0.06 ns.

Records
-------

- ``2026-12-24-lanes.rst``: first synthesis at eight and four lanes, and the lane count.
- ``2026-12-24-placement.rst``: first placements of both levels, the reset net and the
  self-test request path, and the repair that closed placed timing.
- ``2026-12-24-own-checks.rst``: the project's own checks, each failing once on a bad input.
