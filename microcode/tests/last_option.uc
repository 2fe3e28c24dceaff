; ----------------------------------------------------------------------------
; last_option.uc  Refused: the closing flag on another operation
; ----------------------------------------------------------------------------
; expect: 'last' is not an option of send

.handler TEST GETS base=0x000 noprefetch

.start 0
        send  type=RETRY to=src last end
