MODEL_BUILD := build/protocol
MODEL_RUN := MODEL_THREADS=2 MODEL_TIMEOUT=300 protocol/run.sh $(MODEL_BUILD)
# one thread keeps the search order, so a fault run always prints the same trace
FAULT_RUN := MODEL_THREADS=1 MODEL_TIMEOUT=300 protocol/run.sh $(MODEL_BUILD)
PIPELINE := protocol/tile_pipeline.m
MESSAGES := protocol/tile_messages.m

.PHONY: model model-messages model-pipeline model-pipeline-faults

model: model-messages model-pipeline model-pipeline-faults

model-messages:
	$(MODEL_RUN) messages $(MESSAGES) pass
	$(FAULT_RUN) fault_frozen_read_register $(MESSAGES) "deadlock" DELIVER_WHEN_FROZEN false

model-pipeline:
	$(MODEL_RUN) pipeline $(PIPELINE) pass
	$(MODEL_RUN) pipeline_r1 $(PIPELINE) pass UNIT_STRIDE_LOADS true
	$(MODEL_RUN) pipeline_tile_alone $(PIPELINE) pass STALL_BOUND 3 OTHER_LIMIT 0

# each fault must reach its counterexample, or the check has lost its teeth
model-pipeline-faults:
	$(FAULT_RUN) fault_no_return_buffer $(PIPELINE) "lane shows a read whose data never arrived" RETURN_FROZEN true
	$(FAULT_RUN) fault_no_return_buffer_r1 $(PIPELINE) "lane shows a read whose data never arrived" RETURN_FROZEN true UNIT_STRIDE_LOADS true FILL_TRAFFIC false
	$(FAULT_RUN) fault_no_return_buffer_queues $(PIPELINE) "lane shows a read whose data never arrived" RETURN_FROZEN true FILL_TRAFFIC false OTHER_LIMIT 0
	$(FAULT_RUN) fault_one_slot $(PIPELINE) "lane valid does not follow frozen time" SLOTS 1
	$(FAULT_RUN) fault_late_stall $(PIPELINE) "lane shows a read whose data never arrived" STALL_LATENCY 3
	$(FAULT_RUN) fault_shallow_queue $(PIPELINE) "conflict queue overflow" QUEUE_DEPTH 1 QUEUE_USE 1
