Tile size against TAPS
======================

``TAPS`` sets the tile's size and nothing else of its function or throughput. The
plan allows 15 to 23, odd, and the tile is sized to come nearest 24,000 cells.

First estimate
--------------

Yosys (``read_slang``, ``synth -flatten``, ``dfflibmap`` and ABC with the flow's speed
script against the SS Liberty of RVT and LVT) and OpenSTA at 1000 ps with no wire
load, on the tile RTL of commit 31494e3 with the package copied and edited for each
value. Cells exclude buffers and ties. Slack is the worst register-to-register path.

=====  ======  ======  ===========
TAPS   cells   flops   worst slack
=====  ======  ======  ===========
15     14,782  1,677   422 ps
17     16,732  1,862   407 ps
19     18,646  2,050   437 ps
21     19,961  2,179   427 ps
23     21,919  2,359   404 ps
=====  ======  ======  ===========

``TAPS`` = 23 was chosen from this table.

Flow synthesis
--------------

The flow's synthesis (``make tile-synth``), counted by ``signoff run --only size``
(the figure ``logic_cells``, buffers and ties aside):

=====  ========================  ===========  =========
TAPS   keep size                 logic_cells  registers
=====  ========================  ===========  =========
23     800                       25,287       2,959
23     3000                      22,713       2,366
21     3000                      20,871       2,192
=====  ========================  ===========  =========

With ``SYNTH_MINIMUM_KEEP_SIZE`` = 800 each multiplier's compressor stayed a module
of its own, so the constant upper bits of the product rows never reached the
multiplier's registers, and 593 registers with a constant input remained. With 3000
the compressors are flattened into their parents and those registers go. At 23 taps
the tile then has 22,713 cells, the nearest of the allowed values to 24,000, so
``TAPS`` stays 23.
