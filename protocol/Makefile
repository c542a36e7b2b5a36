# Protocol models, checked with rumur

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HERE := $(ROOT)/protocol
OUT := $(ROOT)/build/protocol
CHECK := $(HERE)/check_model.sh $(OUT)
TILE := $(HERE)/tile_protocol.m
DRAIN := $(HERE)/drain_pipeline.m
STOP := $(HERE)/stop_count.m

# configurations of the tile model
COLLIDE := ROWS=3 CONTEXTS=1
REPEAT := CONTEXTS=1 TOP=2
GRID := ROWS=2 COLS=2 SIDES=3 CONTEXTS=1 RAISES=2
GRID_WIDE := ROWS=2 COLS=3 SIDES=5 CONTEXTS=1 RAISES=1

# configurations of the drain model
WIDE := WIDTH=4 HEIGHT=1 TOP=3 CODES=65536
OVERFLOW := WIDTH=2 HEIGHT=2 TOP=3 CODES=65536 DEPTH=1

.PHONY: model clean

# Every configuration must pass and every broken variant must be rejected
# with its own error. Variants run on one thread so that the first error
# found does not depend on scheduling. The _result runs of variants 8 and 9
# leave out the wavefront check and must pass, because a first visit ahead
# of the wavefront costs revisits but never a wrong result. The stop model's
# slow_parser run lets a word wait in the camera FIFO across rises of
# clock_lost and must be rejected, because the close counts on the parser
# reading every word within one watchdog period. Its reach runs report a
# scenario of the passing run as an error, to show that the run gets there.
model:
	@mkdir -p $(OUT)
	@rm -f $(OUT)/summary.txt
	@rumur --version | tee $(OUT)/version.txt
	@status=0; \
	$(CHECK) tile_contexts $(TILE) stuttering 2 pass || status=1; \
	$(CHECK) tile_collide $(TILE) stuttering 2 pass $(COLLIDE) || status=1; \
	$(CHECK) tile_repeat $(TILE) stuttering 2 pass $(REPEAT) || status=1; \
	$(CHECK) tile_grid $(TILE) stuttering 2 pass $(GRID) || status=1; \
	$(CHECK) tile_grid_wide $(TILE) stuttering 2 pass $(GRID_WIDE) PROGRESS=0 || status=1; \
	$(CHECK) tile_broken_1 $(TILE) stuttering 1 \
	  'invariant "engine work belongs to a live frame and its busy tile" failed' \
	  $(COLLIDE) PLANTED=1 || status=1; \
	$(CHECK) tile_broken_2 $(TILE) stuttering 1 \
	  "frame converged but a tile missed a neighbour's last ring" \
	  $(COLLIDE) PLANTED=2 || status=1; \
	$(CHECK) tile_broken_3 $(TILE) stuttering 1 \
	  "frame converged but a tile missed a neighbour's last ring" \
	  $(COLLIDE) PLANTED=3 || status=1; \
	$(CHECK) tile_broken_4 $(TILE) stuttering 1 \
	  "mask read before the camera line was written" \
	  $(COLLIDE) PLANTED=4 || status=1; \
	$(CHECK) tile_broken_5 $(TILE) stuttering 1 \
	  'invariant "queued requests belong to a live frame and its busy tile" failed' \
	  PLANTED=5 || status=1; \
	$(CHECK) tile_broken_6 $(TILE) stuttering 1 \
	  "frame converged but a tile missed a neighbour's last ring" \
	  $(COLLIDE) PLANTED=6 || status=1; \
	$(CHECK) tile_broken_7 $(TILE) stuttering 1 \
	  "deadlock" \
	  $(COLLIDE) PLANTED=7 || status=1; \
	$(CHECK) tile_broken_7_liveness $(TILE) off 1 \
	  'liveness property "every frame ends" violated' \
	  $(REPEAT) PLANTED=7 || status=1; \
	$(CHECK) tile_broken_8 $(TILE) stuttering 1 \
	  "first visit ran ahead of the wavefront and is repeated" \
	  $(GRID) PLANTED=8 || status=1; \
	$(CHECK) tile_broken_8_result $(TILE) stuttering 2 pass \
	  $(GRID) PLANTED=8 WAVEFRONT=0 PROGRESS=0 || status=1; \
	$(CHECK) tile_broken_9 $(TILE) stuttering 1 \
	  "first visit ran ahead of the wavefront and is repeated" \
	  $(GRID) PLANTED=9 || status=1; \
	$(CHECK) tile_broken_9_result $(TILE) stuttering 2 pass \
	  $(COLLIDE) PLANTED=9 WAVEFRONT=0 PROGRESS=0 || status=1; \
	$(CHECK) tile_wavefront_at_marks $(TILE) stuttering 1 \
	  "first visit ran ahead of the wavefront and is repeated" \
	  $(GRID) WAVEFRONT=2 || status=1; \
	$(CHECK) drain $(DRAIN) off 2 pass || status=1; \
	$(CHECK) drain_wide $(DRAIN) off 2 pass $(WIDE) || status=1; \
	$(CHECK) drain_overflow $(DRAIN) off 2 pass $(OVERFLOW) || status=1; \
	for fault in 1 2 3; do \
	  $(CHECK) drain_broken_$$fault $(DRAIN) off 1 \
	    "pop does not see an earlier pop's write" PLANTED=$$fault || status=1; \
	  $(CHECK) drain_broken_$${fault}_result $(DRAIN) off 1 \
	    "J decreased" PLANTED=$$fault EACH_POP=0 || status=1; \
	done; \
	$(CHECK) drain_broken_4 $(DRAIN) off 1 \
	  "window word still undefined in D3" PLANTED=4 || status=1; \
	$(CHECK) drain_broken_5 $(DRAIN) off 1 \
	  "drain ended away from the fixed point" $(OVERFLOW) PLANTED=5 || status=1; \
	$(CHECK) drain_broken_6 $(DRAIN) off 1 \
	  "pop does not see an earlier pop's write" $(WIDE) PLANTED=6 || status=1; \
	$(CHECK) drain_broken_6_result $(DRAIN) off 1 \
	  "drain ended away from the fixed point" $(WIDE) PLANTED=6 EACH_POP=0 || status=1; \
	$(CHECK) stop_count $(STOP) stuttering 2 pass || status=1; \
	$(CHECK) stop_count_slow_parser $(STOP) stuttering 1 \
	  "event of a sample before the stop parsed after its close" PROMPT=0 || status=1; \
	for scene in 1 2 3 4 5; do \
	  $(CHECK) stop_reach_$$scene $(STOP) stuttering 1 "reached: " REACH=$$scene || status=1; \
	done; \
	$(CHECK) stop_broken_1 $(STOP) stuttering 1 \
	  "invariant \"stop count more than one step ahead of clk_cam's first flop\" failed" \
	  PLANTED=1 || status=1; \
	$(CHECK) stop_broken_1_close $(STOP) stuttering 1 \
	  "no lost marker still to come carries the count" PLANTED=1 CHECKS=1 || status=1; \
	$(CHECK) stop_broken_1_words $(STOP) stuttering 1 \
	  "event of a sample before the stop parsed after its close" PLANTED=1 CHECKS=0 || status=1; \
	$(CHECK) stop_broken_2 $(STOP) stuttering 1 \
	  "event of a sample before the stop parsed after its close" PLANTED=2 || status=1; \
	$(CHECK) stop_broken_3 $(STOP) stuttering 1 \
	  "invariant \"span from clk_cam's last flop to the count over three steps\" failed" \
	  PLANTED=3 || status=1; \
	$(CHECK) stop_broken_3_close $(STOP) stuttering 1 \
	  "two lost markers still to come carry one count" PLANTED=3 CHECKS=1 || status=1; \
	$(CHECK) stop_broken_3_words $(STOP) stuttering 1 \
	  "event of a sample before the stop parsed after its close" PLANTED=3 CHECKS=0 || status=1; \
	$(CHECK) stop_broken_4 $(STOP) stuttering 1 \
	  "event of a sample before the stop parsed after its close" PLANTED=4 || status=1; \
	$(CHECK) stop_broken_5 $(STOP) stuttering 1 \
	  "event of a sample after the stop dropped" PLANTED=5 || status=1; \
	exit $$status

clean:
	rm -rf $(OUT)
