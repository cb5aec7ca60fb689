# Protocol models, outside CI

MODEL_RUN := python3 model/run_model.py --out build/model

.PHONY: model model-holes

model:
	$(MODEL_RUN) model/message.m message --deadlock stuck
	$(MODEL_RUN) model/message.m message-two-ways --deadlock stuck --set WAYS=2 --set LINES=2
	$(MODEL_RUN) model/pipeline.m pipeline

# Each run turns one ordering rule off and must fail with the named check.
model-holes:
	$(MODEL_RUN) model/message.m hole-rule1 --deadlock stuck --set RULE1_YOUNGEST=false --expect "out of acceptance order"
	$(MODEL_RUN) model/message.m hole-rule2 --deadlock stuck --set RULE2_BY_LOCATION=false --expect "one copy of each sector is current"
	$(MODEL_RUN) model/message.m hole-rule3 --deadlock stuck --set WAYS=2 --set LINES=2 --set RULE3_READ_WAITS=false --expect "one copy of each sector is current"
	$(MODEL_RUN) model/message.m hole-rule4-wake --deadlock stuck --set RULE4_WAKE_ON_UPDATE=false --expect deadlock
	$(MODEL_RUN) model/message.m hole-rule5 --deadlock stuck --set RULE5_SLOT_WAIT=false --expect "one copy of each sector is current"
	$(MODEL_RUN) model/message.m hole-probe --deadlock stuck --set PROBE_WAITS_DRAIN=false --expect "absent while memory is stale"
	$(MODEL_RUN) model/message.m hole-demand --deadlock stuck --set FILL_AFTER_DEMAND=false --expect "one copy of each sector is current"
	$(MODEL_RUN) model/message.m hole-reset --deadlock stuck --set READY_AFTER_OLD=false --expect "absent while memory is stale"
	$(MODEL_RUN) model/message.m hole-fill --deadlock stuck --set FILL_AFTER_READ=false --expect deadlock --expect "one copy of each sector is current"
	$(MODEL_RUN) model/pipeline.m hole-replay --set REPLAY_TO_ENTRIES=false --expect "every request responds"
	$(MODEL_RUN) model/pipeline.m hole-inject --set FORWARD_ERROR_CLASS=false --expect "other than the one written last"
	$(MODEL_RUN) model/pipeline.m hole-history --set HISTORY=1 --expect "other than the one written last"
