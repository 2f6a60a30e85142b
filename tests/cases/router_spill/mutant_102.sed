# Spill entry load without its push condition
s/else if (input_up && do_push && (push_slot == INDEX_BITS'(entry)))/else if (input_up \&\& 1'b1 \&\& (push_slot == INDEX_BITS'(entry)))/
