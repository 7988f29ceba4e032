# Hokiva-XENG

(draft)
