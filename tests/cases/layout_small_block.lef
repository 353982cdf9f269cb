# ----------------------------------------------------------------------------
# layout_small_block.lef : a one-micron block for the layout tests
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1.08 BY 1.08 ;
END small_block

END LIBRARY
