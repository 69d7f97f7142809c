# Protocol models

MODEL_CHECK := sh model/murphi/check.sh

.PHONY: model model_variants

# check the design
model:
	@echo "model: messages, register handshake run"
	$(MODEL_CHECK) model/murphi/zsu_messages.m messages pass
	@echo "model: messages, tile link run"
	$(MODEL_CHECK) model/murphi/zsu_messages.m messages_tiles pass CHECK_TILES=true
	@echo "model: lane pipeline"
	$(MODEL_CHECK) model/murphi/zsu_lane.m lane pass

# Each setting below departs from the design. The first group must give a
# counterexample. The second group shows parts of the design that the models
# find redundant, so those runs must pass.
model_variants:
	$(MODEL_CHECK) model/murphi/zsu_messages.m up_sync_reset fail UP_SYNC_RAW_RESET=false
	$(MODEL_CHECK) model/murphi/zsu_messages.m read_data_reset fail READ_DATA_RESET=true
	$(MODEL_CHECK) model/murphi/zsu_messages.m ready_from_last fail READY_FROM_LAST_Q=true CHECK_TILES=true
	$(MODEL_CHECK) model/murphi/zsu_messages.m literal_error fail LITERAL_ERROR_RULE=true
	$(MODEL_CHECK) model/murphi/zsu_messages.m short_window fail UP_WINDOW=2
	$(MODEL_CHECK) model/murphi/zsu_messages.m short_late_reset fail LATE_RESET=4
	$(MODEL_CHECK) model/murphi/zsu_messages.m short_reset fail RESET_CYCLES=3
	$(MODEL_CHECK) model/murphi/zsu_lane.m no_valid_bits fail HISTORY_VALID=false
	$(MODEL_CHECK) model/murphi/zsu_lane.m no_collide_capture fail COLLIDE_CAPTURE=false
	$(MODEL_CHECK) model/murphi/zsu_lane.m forward_depth_4 fail FORWARD_DEPTH=4
	$(MODEL_CHECK) model/murphi/zsu_lane.m forward_depth_5 pass FORWARD_DEPTH=5
	$(MODEL_CHECK) model/murphi/zsu_lane.m no_history_clear pass HISTORY_CLEAR=false
