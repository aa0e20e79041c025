/^  PIN cmd_valid$/,/^  END cmd_valid$/s/ANTENNAGATEAREA [0-9.]*/ANTENNAGATEAREA 0.5000/
