s/^  GPU_RESETS : 0;/  GPU_RESETS : 1;/
