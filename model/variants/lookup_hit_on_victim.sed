s/^  HIT_ON_VICTIM_IS_MISS : true;/  HIT_ON_VICTIM_IS_MISS : false;/
