--- a/model/espoo_tex_model.py
+++ b/model/espoo_tex_model.py
@@ -201,9 +201,10 @@
     def copy(self):
         return copy.deepcopy(self)
 
+    # A count saturates at 0xFFFF_FFFF.
     def count(self, name):
         if self.ctrl & CTRL_COUNT_ENABLE:
-            setattr(self.counters, name, (getattr(self.counters, name) + 1) & MASK32)
+            setattr(self.counters, name, min(getattr(self.counters, name) + 1, MASK32))
 
     def write_ctrl(self, value):
         self.ctrl = value & 0x7
