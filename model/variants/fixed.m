const
  FIX_DROP : true;
  FIX_RECHECK : true;
  FIX_REREAD : true;
  FIX_CONFIG : true;
  FIX_FILLING : true;
  KEEP_R1 : true;
  KEEP_R2 : true;
