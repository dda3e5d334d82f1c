# Hand-made test input for checks/m7_tracks.py: the partition sizes of m7_tracks_full_channel.def
VERSION 5.8 ;
MACRO dfu_bank
  CLASS BLOCK ;
  SIZE 25.2 BY 28.08 ;
END dfu_bank
MACRO dfu_fe
  CLASS BLOCK ;
  SIZE 56 BY 15.12 ;
END dfu_fe
END LIBRARY
