s/^  ERRORS : 0;/  ERRORS : 1;/
