Layout patches
==============

``release.sha256`` holds the sha256 checksum of the routed DEF of the release that the head of main builds. A
metal revision (``make eco ECO_PATCH=eco/NAME.tcl``) starts only from a routed database with that checksum.

``3.0/balance_moves.txt`` is the balance list of the routed layout of release 3.0: the moves that the balance stage
made on it after routing (clock buffer sizes, leaf inputs and delay buffers). It runs at commit 62f5b77, where it
is flow/balance_moves.txt, and ``make signoff`` there rebuilds release 3.0 with it. The layout of release 3.1 has
its own list in flow/balance_moves.txt, so neither make nor CI reads this copy.
