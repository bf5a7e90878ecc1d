s/^  REPLAY_AFTER_HOLD : true;/  REPLAY_AFTER_HOLD : false;/
