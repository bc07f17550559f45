+test=cmd_lost
