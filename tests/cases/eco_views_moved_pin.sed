/^  PIN rd_valid$/,/^  END rd_valid$/s/RECT  873\.46 800\.16 873\.74 801\.36/RECT  878.26 800.16 878.54 801.36/
