BUILD ?= ../build/link/formal
THREADS ?= 4
export BUILD THREADS

MESSAGES := link_messages.m
PIPELINE := link_pipeline.m
IMAGES := link_images.m

# The message model runs in four configurations: link-domain resets with
# every fault, an engine-domain reset with every fault, both resets on a
# line without damaged or lost words, and more quick link-domain resets than
# epochs on one segment with every fault. Each stays within the five minutes.
ENGINE_RESET := s/^  ENGINE_RESETS: 0;/  ENGINE_RESETS: 1;/; s/^  FRAMES: 4;/  FRAMES: 5;/; s/^  INTERLEAVE: false;/  INTERLEAVE: true;/
ENGINE_ONLY := $(ENGINE_RESET); s/^  RESETS: 2;/  RESETS: 0;/
BOTH_RESETS := $(ENGINE_RESET); s/^  RESETS: 2;/  RESETS: 1;/; s/^  LINE_FAULTS: true;/  LINE_FAULTS: false;/
RESET_VARIANT := $(ENGINE_ONLY); s/^  LINE_FAULTS: true;/  LINE_FAULTS: false;/
QUICK_RESETS := s/^  RESETS: 2;/  RESETS: 5;/; s/^  SEGMENTS: 2;/  SEGMENTS: 1;/; s/^  FRAMES: 4;/  FRAMES: 2;/

# The pipeline model's framer flush runs apart from its damaged word.
PIPELINE_FLUSH := s/^  FLUSHES: 0;/  FLUSHES: 1;/; s/^  DAMAGED_WORDS: 1;/  DAMAGED_WORDS: 0;/

.PHONY: model
model:
	./run_model.sh messages $(MESSAGES) pass
	./run_model.sh messages-engine-reset $(MESSAGES) pass '$(ENGINE_ONLY)'
	./run_model.sh messages-both-resets $(MESSAGES) pass '$(BOTH_RESETS)'
	./run_model.sh messages-quick-resets $(MESSAGES) pass '$(QUICK_RESETS)'
	./run_model.sh pipeline $(PIPELINE) pass
	./run_model.sh pipeline-flush $(PIPELINE) pass '$(PIPELINE_FLUSH)'
	./run_model.sh images $(IMAGES) pass
	./run_model.sh sync-takes-next $(MESSAGES) "frame freed before the receiver accepted it" \
	  's/^  ADOPT_ALWAYS: false;/  ADOPT_ALWAYS: true;/'
	./run_model.sh sync-takes-oldest $(MESSAGES) "frame accepted twice" \
	  's/^  ADOPT_ALWAYS: false;/  ADOPT_ALWAYS: true;/; s/^  SYNC_SENDS_ACK: false;/  SYNC_SENDS_ACK: true;/'
	./run_model.sh no-epoch-echo $(MESSAGES) "acknowledgement outside the window" \
	  's/^  NO_ECHO_CHECK: false;/  NO_ECHO_CHECK: true;/'
	./run_model.sh toggling-epoch $(MESSAGES) "receiver holds the epoch at another number" \
	  's/^  EPOCH_MOD: 4;/  EPOCH_MOD: 2;/; s/^  EVERY_RESET: false;/  EVERY_RESET: true;/'
	./run_model.sh epoch-every-reset $(MESSAGES) "receiver holds the epoch at another number" \
	  '$(QUICK_RESETS); s/^  EVERY_RESET: false;/  EVERY_RESET: true;/'
	./run_model.sh reset-frame-late $(MESSAGES) "frame of a segment after a reset frame ended it" \
	  '$(RESET_VARIANT); s/^  RESET_LATE: false;/  RESET_LATE: true;/'
	./run_model.sh partly-read-frame-kept $(MESSAGES) "frame of a segment after a reset frame ended it" \
	  '$(RESET_VARIANT); s/^  PARTIAL_KEPT: false;/  PARTIAL_KEPT: true;/'
	./run_model.sh no-reset-frame $(MESSAGES) "liveness property \"no segment stays open\" violated" \
	  '$(RESET_VARIANT); s/^  NO_RESET_FRAME: false;/  NO_RESET_FRAME: true;/'
	./run_model.sh receiver-ignores-reset $(MESSAGES) "liveness property \"no segment stays open\" violated" \
	  '$(RESET_VARIANT); s/^  RX_IGNORES_RESET: false;/  RX_IGNORES_RESET: true;/'
	./run_model.sh no-link-cut $(MESSAGES) "segment starts after its first frame" \
	  's/^  NO_LINK_CUT: false;/  NO_LINK_CUT: true;/'
	./run_model.sh flush-keeps-number $(PIPELINE) "sender reads a slot that holds no frame" \
	  '$(PIPELINE_FLUSH); s/^  FLUSH_KEEPS_NUMBER: false;/  FLUSH_KEEPS_NUMBER: true;/'
	./run_model.sh no-slot-stall $(PIPELINE) "framer fills the slot being sent" \
	  's/^  SLOT_STALL: true;/  SLOT_STALL: false;/; s/^  LAST_WORD: 3;/  LAST_WORD: 4;/; s/^  SHORT_LAST_WORD: 1;/  SHORT_LAST_WORD: 2;/'
	./run_model.sh no-slot-stall-length $(PIPELINE) "frame length disagrees with its header" \
	  's/^  SLOT_STALL: true;/  SLOT_STALL: false;/; s/^  LAST_WORD: 3;/  LAST_WORD: 6;/'
	./run_model.sh fixed-length-receiver $(PIPELINE) "frame length disagrees with its header" \
	  's/rx_last := other_length(w.last);/rx_last := LAST_WORD;/; s/rx_last := w.last;/rx_last := LAST_WORD;/'
	./run_model.sh damaged-length-reached $(PIPELINE) "misframing reached" \
	  's/assert rx_misaligned "frame length disagrees with its header";/assert !rx_misaligned "misframing reached";/'
	./run_model.sh no-update-stall $(PIPELINE) "invariant \"window within the replay buffer\" failed" \
	  's/^  UPDATE_STALL: true;/  UPDATE_STALL: false;/'
	./run_model.sh no-timeouts $(MESSAGES) "deadlock" \
	  's/^  tx_state = RUN & ack_seq != top_seq$$/  false \& tx_state = RUN \& ack_seq != top_seq/; s/^  tx_state != TRAIN$$/  false \& tx_state != TRAIN/'
	./run_model.sh no-running-timeouts $(MESSAGES) "liveness property" \
	  's/^  tx_state = RUN & ack_seq != top_seq$$/  false \& tx_state = RUN \& ack_seq != top_seq/; s/^  tx_state != TRAIN$$/  tx_state = WAIT/'
	./run_model.sh images-no-segment-check $(IMAGES) "image done before all its segments were acknowledged" \
	  's/^  NO_SEGMENT_CHECK: false;/  NO_SEGMENT_CHECK: true;/'
	./run_model.sh images-no-fence $(IMAGES) "beat of an earlier image counted" \
	  's/^  NO_FENCE: false;/  NO_FENCE: true;/'
	./run_model.sh images-early-answer $(IMAGES) "beat of an earlier image counted" \
	  's/^  EARLY_ANSWER: false;/  EARLY_ANSWER: true;/'
	./run_model.sh images-no-pending-wait $(IMAGES) "beat of an earlier image counted" \
	  's/^  NO_PENDING_WAIT: false;/  NO_PENDING_WAIT: true;/'
	./run_model.sh images-short-hold $(IMAGES) "answer of an earlier fence request taken" \
	  's/^  fence_state = FENCE_HOLD & !link_running & !link_done$$/  fence_state = FENCE_HOLD/; s/^  & forall i: 0..BEATS-1 do i < beat_count -> !beats\[i\].fence endforall$$//'
