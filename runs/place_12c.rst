Placement for routability
=========================

The clock-tree run on place_12a (see cts_12a.rst) was followed by a global route that started
from 27,227 overflows, nearly all in the middle of the core. The placement picture of
place_12a shows why. Timing-driven placement at a target density of 0.62 packed the logic
into the middle of both channels and into the gaps of the middle strip, and left the west
zone almost empty. The overflow sat around the middle strip's centre macro (x 1,000 to
2,000 um, y 600 to 1,200 um), on Metal4 in the gaps and on Metal5 over the macro, which is
the only layer that crosses a strip.

We changed two things, in one run each for two densities, on the RTL of place_12a:

- The gaps of the middle strip take no cells (hard placement blockages between the macros,
  from the pin keep-out to the halo). Their Metal2 and Metal4 tracks are then left to the
  routes between the channels.
- Global placement is routability-driven as well as timing-driven, so the placer inflates
  cells where its congestion estimate overflows.

.. image:: place_12c/layout.png
   :width: 100%

place_12c at density 0.55. The west zone now holds its share of the logic and the gaps are
clear. place_12d, at 0.45, is in place_12c/layout_045.png.

Trial global route, 10 rip-up rounds (``make place-congestion``)::

    place_12c (0.55)  Metal2 431  Metal3 222  Metal4 992  Metal5 474   total 2,119
    place_12d (0.45)  Metal2  17  Metal3 107  Metal4 291  Metal5 270   total   685

.. list-table::
   :header-rows: 1

   * - figure
     - place_12a
     - place_12c (0.55)
     - place_12d (0.45)
   * - WNS / TNS (ns)
     - -0.279 / -0.414
     - -0.338 / -11.2
     - -0.977 / -133.7
   * - trial overflow
     - 7,891
     - 2,119
     - 685
   * - utilization after repair
     - 55.9%
     - 56%
     - 57%
   * - stage time (4 threads)
     - about 20 min
     - 23 min
     - 30 min

We keep 0.55. The lower density cut the overflow by another two thirds but cost 0.64 ns of
WNS on the configuration read and PI state paths, which the RTL change in progress shortens
but does not remove. The remaining overflow of place_12c is still around the centre macro
and the west gap of the middle strip. Region adjustments that would give the gaps full
Metal2 capacity were tried on the trial route and had to be dropped, because the router then
reported a Metal2 capacity twice the layer's tracks and 3,173 overflows. The full global
route, with 50 rip-up rounds, has to clear the rest.
