s/^  A2_RECHECKS_HIT_WAY : true;/  A2_RECHECKS_HIT_WAY : false;/
