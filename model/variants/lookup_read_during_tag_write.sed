s/^  TAG_WRITE_HOLDS_A0 : true;/  TAG_WRITE_HOLDS_A0 : false;/
