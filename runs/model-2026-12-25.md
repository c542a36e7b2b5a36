# Protocol models, 2026-12-25: the camera stop count

`make -C protocol model` at commit e33b068 (the stop model added), rumur
from Debian's packages (`apt-get install rumur`), every configuration and
broken variant as the Makefile lists them. 47 of 47 runs gave what they
must; the whole target took 13 min 21 s, almost all of it in the tile and
drain models, whose figures match `runs/model-2026-12-21-2.md`.

The stop model (`protocol/stop_count.m`) takes a PCLK edge, a rise of
clock_lost, the close, the parser taking one FIFO word and a clk_sys reset
as atomic steps in any order. Its head says what it abstracts and leaves
out: frame contents, the parser's own words, FIFO refusals and merged
markers, the camera reset and the settle cycles after a rise.

| run | states | result |
|---|---|---|
| stop_count | 3,453 | no error found |
| stop_count_slow_parser (PROMPT=0) | 2,470 | rejected: event of a sample before the stop parsed after its close |
| stop_reach_1 to 5 | 78, 124, 131, 21, 19 | each scenario reached: a close while words are dropped for an earlier stop; three markers still to come; dropping ended by the target's own marker; a clk_sys reset while dropping; a rise on a stale echo |
| stop_broken_1, the count steps at every rise | 16 | invariant "stop count more than one step ahead of clk_cam's first flop" failed |
| stop_broken_1_close | 521 | no lost marker still to come carries the count |
| stop_broken_1_words | 1,387 | event of a sample before the stop parsed after its close |
| stop_broken_2, the echo of clk_cam's second flop | 154 | event of a sample before the stop parsed after its close |
| stop_broken_3, a clk_sys reset clears the count | 19 | invariant "span from clk_cam's last flop to the count over three steps" failed |
| stop_broken_3_close | 168 | two lost markers still to come carry one count |
| stop_broken_3_words | 483 | event of a sample before the stop parsed after its close |
| stop_broken_4, dropping ends at any lost marker | 194 | event of a sample before the stop parsed after its close |
| stop_broken_5, dropping ends only past the target | 131 | event of a sample after the stop dropped |

Each stop run took under a second. Every check of the model fails once on a
bad input in the table above.

The passing run assumes PROMPT: the parser has read every FIFO word by the
next rise of clock_lost. stop_count_slow_parser shows what happens without
it: a lost marker left unread while the count steps twice more reads as the
newest one and ends the dropping early (in its trace, a marker of count
01 waits unread while the count steps on through 00 to 01 again, with
edges between the steps). The RTL
stops reading only while the camera ring is nearly full; this stays a
listed limit.

Not checked by the model: the close's choice of events from the front-end
state (the camera bench covers it), and the skip of a close with no open
frame and no start to come.
