# model checking of the link protocol and the scheduler pipeline, run by
# hand outside CI: make model, make model-faults

MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# pipeline.m as written is the scheduler size; the rewind size adds naks,
# drops writes and uses two tags and a ring of three groups
MODEL_REWIND_SIZE := \
	-e 's/^  TAG_COUNT: 4;/  TAG_COUNT: 2;/' \
	-e 's/^  RING_GROUPS: 1;/  RING_GROUPS: 3;/' \
	-e 's/^  GROUP_MODULUS: 2;/  GROUP_MODULUS: 6;/' \
	-e 's/^  WRITES: 1;/  WRITES: 0;/' \
	-e 's/^  NAKS: 0;/  NAKS: 1;/'

MODEL_RUNS := protocol pipeline pipeline_rewind

.PHONY: model model-faults $(addprefix model-,$(MODEL_RUNS))
.PRECIOUS: $(MODEL_BUILD)/% $(MODEL_BUILD)/faults/%

model: $(addprefix model-,$(MODEL_RUNS))

$(MODEL_BUILD)/protocol.m: model/protocol.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline.m: model/pipeline.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline_rewind.m: model/pipeline.m
	mkdir -p $(@D)
	sed $(MODEL_REWIND_SIZE) $< > $@
	test `grep -c -E '^  (TAG_COUNT: 2|RING_GROUPS: 3|GROUP_MODULUS: 6|WRITES: 0|NAKS: 1);' $@` -eq 5

# verifier: generated C, compiled
$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; false; }
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

$(addprefix model-,$(MODEL_RUNS)): model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_SECONDS) $< > $<.log 2>&1 || { tail -n 40 $<.log; false; }
	grep -q "No error found" $<.log
	grep -h -E "states, .* rules fired" $<.log

# planted faults: each copy must make its checker report an error
MODEL_FAULTS := \
	protocol_ring_rule \
	protocol_bank_queue_stall \
	protocol_read_after_write \
	protocol_write_after_read \
	protocol_frame_window \
	protocol_accept_out_of_sequence \
	pipeline_read_after_write \
	pipeline_write_after_read \
	pipeline_write_in_read_slot \
	pipeline_bypass_order \
	pipeline_head_order \
	pipeline_second_straight \
	pipeline_stage_to_macro \
	pipeline_place_early \
	pipeline_bank_queue_stall \
	pipeline_ring_reserved \
	pipeline_rewind_same_edge \
	pipeline_rewind_from_nak \
	pipeline_nak_stop

model-faults: $(addprefix $(MODEL_BUILD)/faults/,$(addsuffix .caught,$(MODEL_FAULTS)))

$(MODEL_BUILD)/faults/protocol_ring_rule.m: $(MODEL_BUILD)/protocol.m
$(MODEL_BUILD)/faults/protocol_ring_rule.m: PLANT := /& unacked < RING_GROUPS/d

$(MODEL_BUILD)/faults/protocol_bank_queue_stall.m: $(MODEL_BUILD)/protocol.m
$(MODEL_BUILD)/faults/protocol_bank_queue_stall.m: PLANT := /& queue_count\[b\] < QUEUE_DEPTH/d

$(MODEL_BUILD)/faults/protocol_read_after_write.m: $(MODEL_BUILD)/protocol.m
$(MODEL_BUILD)/faults/protocol_read_after_write.m: PLANT := /& wr_done\[b\] = read_stamp\[queue\[b\]\[0\]\]/d

$(MODEL_BUILD)/faults/protocol_write_after_read.m: $(MODEL_BUILD)/protocol.m
$(MODEL_BUILD)/faults/protocol_write_after_read.m: PLANT := /& rd_issued\[b\] = write_buffer\[b\]\[0\].stamp/d

$(MODEL_BUILD)/faults/protocol_frame_window.m: $(MODEL_BUILD)/protocol.m
$(MODEL_BUILD)/faults/protocol_frame_window.m: PLANT := s/FRAME_WINDOW: 2;/FRAME_WINDOW: 3;/

$(MODEL_BUILD)/faults/protocol_accept_out_of_sequence.m: $(MODEL_BUILD)/protocol.m
$(MODEL_BUILD)/faults/protocol_accept_out_of_sequence.m: PLANT := s/if frame.seq = ds_expected then/if true then/

$(MODEL_BUILD)/faults/pipeline_read_after_write.m: $(MODEL_BUILD)/pipeline.m
$(MODEL_BUILD)/faults/pipeline_read_after_write.m: PLANT := /& wr_done\[b\] = read_stamp\[tag\]/d

$(MODEL_BUILD)/faults/pipeline_write_after_read.m: $(MODEL_BUILD)/pipeline.m
$(MODEL_BUILD)/faults/pipeline_write_after_read.m: PLANT := s/return rd_issued\[b\] = write_buffer\[g\]\[i\].stamp;/return true;/

$(MODEL_BUILD)/faults/pipeline_write_in_read_slot.m: $(MODEL_BUILD)/pipeline.m
$(MODEL_BUILD)/faults/pipeline_write_in_read_slot.m: PLANT := s/if clk_q_edge | isundefined(reading\[gg\]) then/if true then/

$(MODEL_BUILD)/faults/pipeline_bypass_order.m: $(MODEL_BUILD)/pipeline.m
$(MODEL_BUILD)/faults/pipeline_bypass_order.m: PLANT := s/if behind_heads(b) = 0 then/if queue_count[b] = 0 then/

$(MODEL_BUILD)/faults/pipeline_head_order.m: $(MODEL_BUILD)/pipeline.m
$(MODEL_BUILD)/faults/pipeline_head_order.m: PLANT := s/elsif age(head\[b\]\[h\]) < age(head\[b\]\[best\]) then/elsif age(head[b][h]) > age(head[b][best]) then/

$(MODEL_BUILD)/faults/pipeline_second_straight.m: $(MODEL_BUILD)/pipeline.m
$(MODEL_BUILD)/faults/pipeline_second_straight.m: PLANT := s/if !(clk_q_edge & held(b)) then/if true then/

$(MODEL_BUILD)/faults/pipeline_stage_to_macro.m: $(MODEL_BUILD)/pipeline.m
$(MODEL_BUILD)/faults/pipeline_stage_to_macro.m: PLANT := s/drain := queue_count\[b\] > 0 |/drain := true |/

$(MODEL_BUILD)/faults/pipeline_place_early.m: $(MODEL_BUILD)/pipeline.m
$(MODEL_BUILD)/faults/pipeline_place_early.m: PLANT := /if !taken\[due_window\] then w := due_window; end;/d

$(MODEL_BUILD)/faults/pipeline_bank_queue_stall.m: $(MODEL_BUILD)/pipeline.m
$(MODEL_BUILD)/faults/pipeline_bank_queue_stall.m: PLANT := s/if queue_count\[b\] < QUEUE_DEPTH then/if true then/

$(MODEL_BUILD)/faults/pipeline_ring_reserved.m: $(MODEL_BUILD)/pipeline.m
$(MODEL_BUILD)/faults/pipeline_ring_reserved.m: PLANT := s/unacked_before + later_groups >= RING_GROUPS/unacked_before >= RING_GROUPS/

$(MODEL_BUILD)/faults/pipeline_rewind_same_edge.m: $(MODEL_BUILD)/pipeline_rewind.m
$(MODEL_BUILD)/faults/pipeline_rewind_same_edge.m: PLANT := s/if reserved_ahead then/if has_lines then/

$(MODEL_BUILD)/faults/pipeline_rewind_from_nak.m: $(MODEL_BUILD)/pipeline_rewind.m
$(MODEL_BUILD)/faults/pipeline_rewind_from_nak.m: PLANT := s/rewind_pointer := base_seq;/rewind_pointer := rewind_from;/

$(MODEL_BUILD)/faults/pipeline_nak_stop.m: $(MODEL_BUILD)/pipeline_rewind.m
$(MODEL_BUILD)/faults/pipeline_nak_stop.m: PLANT := s/res_stop := mode != NORMAL;/res_stop := mode = REWIND;/

$(MODEL_BUILD)/faults/%.m:
	mkdir -p $(@D)
	sed -e '$(PLANT)' $(firstword $^) > $@
	! cmp -s $(firstword $^) $@

$(MODEL_BUILD)/faults/%.caught: $(MODEL_BUILD)/faults/%
	timeout $(MODEL_SECONDS) $< > $<.log 2>&1; test $$? -eq 1
	grep -q "error(s) found" $<.log
	grep -h -m 1 -E "Assertion failed|invariant .* failed|violated|within rule" $<.log
	touch $@
